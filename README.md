# Kaohsiung-SHP

Kaohsiung-SHP is the upstream rate shaper and earliest-deadline grant scheduler of a four-port GPON OLT MAC, in
IHP SG13G2 at 117.5 MHz. The top level `upstream_shaper` holds four copies of the hardened partition
`port_scheduler`, one for each PON port, and the logic the ports share: the configuration decoder, the 125 us frame
time base and the 256-group service shaper. Each partition schedules grants for 512 flows in four classes from
token buckets, deadline bins and a four-cycle decision loop, with three SRAMs. The top adds two group memories.

![Top level, release 1.4 at 64 bins](runs/release-1-4-top.png)

## Status

Release 1.4 is commit 3923cb7, built at both settings: 64 bins a class (the release) and 128 (the derivative). It is
release 1.3 (commit 5ee3eab) with a service pointer held on a bin that no decision takes from kept within two turns
of the bins behind `now`, so that flows whose deadlines passed during a stop of any length are eligible when the
port is enabled again (design review P7, RTL commit d2884e4), and with the top's slew ECO taking cell outputs over
0.75 of their own capacitance limit (L31). The bench's `long_stop` fails on release 1.3's RTL and passes on release
1.4's at both settings, and CI runs it at both. Its runs (run record "Release 1.4", section "Release 1.4 runs") give
`SIGNOFF PASS port_scheduler` and `SIGNOFF PASS port_scheduler_128` with 29 checks each, and `SIGNOFF PASS
upstream_shaper` and `SIGNOFF PASS upstream_shaper_128` with 30 each, so release 1.4 is signed off at both levels of
both settings. `make signoff` and `make signoff BINS=128` exit 0 at 3923cb7, with every own check passing: the
rules, the floorplan checks, the scan shift, the targets, the strict antenna check (no marker at either setting),
the reset simulation and flat timing (at 64 bins with +0.002 ns of setup, section "Open"). `make handoff` fails
three of its 32 read-back items for the partition at 64 bins, the fast-corner hold of the standalone constraints,
2.7 ps from the mode constraints where the check allows 1 ps (run record, section "Open"), and passes the top's 37.
At 128 bins `make handoff BINS=128` passes all 32 and 37 items. `doc/integration.rst` still gives the release 1.3
views' figures, each naming its run. CI (`.ci/run` from a clean checkout with an empty home) passes 14 of 14 steps
at 3923cb7 in 1,308 s.

The layouts need no ECO or metal change outside the flow's own stages: every change is made by the flow's scripted
finish stage, so no separate patch stands in the tree.

The outlines are those of the earlier releases: 1,197.12 x 997.92 um and 6,894.72 x 1,149.12 um at 64 bins (held
in the flow settings), and 1,287.84 x 1,073.52 um and 7,348.32 x 1,224.72 um at 128 bins, derived in the
specification and stated as goals in the derivative's configurations, since the locked limits hold no outline for
it. The open items stand in the run record's section "Open" and, for the bench and checks, in `tb/pending`, which is
empty.

The figures come from the release 1.4 runs. The figures of earlier releases stand in the run records "Whole
rebuild", "Derivative at 128 bins", "Release 1.2" and "Release 1.3".

| Target (specification) | Release 1.4, 64 bins | Release 1.4, 128 bins | Run |
|---|---|---|---|
| `clk_core` 8.51 ns at the slow corner with 5% OCV | partition setup +0.294 ns, hold +0.076 ns (fast corner); top setup +0.173 ns, hold +0.078 ns | partition setup +0.223 ns, hold +0.070 ns (fast corner); top setup +0.327 ns, hold +0.090 ns | sign-off |
| `clk_pon` 6.43 ns | within the figures above at both levels; flat timing: passes in every mode at both corners, worst setup +0.002 ns (`clk_pon`, a clock gate in `u_port3`), worst hold +0.078 ns | within the figures above at both levels; flat timing: passes in every mode at both corners, worst setup +0.155 ns (`clk_pon`, `u_port1`), worst hold +0.082 ns | sign-off, `make flat-timing` |
| reset bound 6.43 ns across the levels (3.0 ns partition, 3.2 ns top) | both levels' bounds met in sign-off; flat timing: recovery passes in every mode, worst +0.780 ns | both levels' bounds met in sign-off; flat timing: recovery passes, worst +1.058 ns | sign-off, `make flat-timing` |
| placed slack within 5% of the period | met: partition +0.408 ns before repair on the clock paths (`u_flow_pipeline.captured[47]` to `shaper_req_flow[7]`), its flow reset bound -0.382 ns before repair and met after it; top +0.857 ns (`clk_pon`) and +0.882 ns (`clk_core`), its flow reset bounds -0.752 and -0.114 ns before repair, met after it | met: partition +0.330 ns before repair on the clock paths, its flow reset bound -0.188 ns before repair and met after it; top +0.845 ns (`clk_pon`) and +1.337 ns (`clk_core`), its flow reset bounds -0.329 and -0.015 ns before repair, met after it | flow reports |
| `frame_cycles` at most 4,860 | 4,858 | 4,858 | sign-off bench, test=workload |
| `grant_latency_cycles` at most 18 | 13 (an upper bound, see the testbench manual) | 13 | sign-off bench, test=latency |
| a backlogged flow is granted its demand | test=steady passes in sign-off's bench and gate-level runs at both levels | as at 64 bins | sign-off bench and gatesim |
| about 17,000 instances a partition, `BINS_PER_CLASS` 64 to 128 | 22,807 cells from synthesis, 26,366 placed after scan, the clock tree and repairs | 28,972 cells from synthesis, 33,226 placed | sign-off |
| about 80,000 placed instances in the block | 116,566 (11,102 at the top and 26,366 in each partition) | 144,262 (11,358 at the top and 33,226 in each partition) | sign-off |
| 48% of the free core area | 48.0% at the floorplan | 48.1% at the floorplan, in the derivative's fixed outline, whose fit for 48% would be 1,306.08 x 1,088.64 um (run record "Release 1.4", section "Open") | flow reports |
| plain channels at most 40 um | 39.84 um (83 tracks) | 39.84 um (83 tracks) | `make targets` |
| static IR drop at most 1.5% per level | partition 0.070% at 29.5 mW; top 0.066% at 134.1 mW | partition 0.073% at 37.1 mW; top 0.067% at 164.4 mW | sign-off |
| rule 1, clock trunk at least 90% on Metal4 and Metal5 | no trunk net under 90%: partition 98.1%, top 99.4% | no trunk net under 90%: partition 98.5%, top 99.4% | `make rules` |
| rules 2 and 3 | no violation at either level | no violation at either level | `make rules` |
| port-register skew across the partitions | 240 ps (`clk_core`) and 121 ps (`clk_pon`), at most 300 | 190 ps (`clk_core`) and 184 ps (`clk_pon`), at most 300 | `make targets` |
| coverage 90% of lines and branches | partition 99.9% of lines and 98.8% of branches; top 99.7% and 98.3% | partition 99.9% and 98.5%; top 99.7% and 98.1% | sign-off |
| mutants 85% of 30 and 70% of 20 in control logic | partition 28 of 30 and 16 of 20; top 29 of 30 and 19 of 20 | partition 28 of 30 and 17 of 20; top 29 of 30 and 19 of 20 | sign-off |
| DRC and LVS | partition clean; top clean (the partition a black box checked in its own run) | partition clean; top clean | sign-off |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` counts as
signed off), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, Python 3, GNU
make, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs Rumur (Debian package `rumur`). Nothing of the
kit is copied into the repository. The project's own checks (below) measure what `signoff` does not: the three
product rules, the scan shift, the reset simulation, flat timing of both levels, the floorplan, the targets and
the antennas of nets that cross a partition's edge.

## Use

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command: bench, coverage and mutant runs of both levels through `signoff`, the long idle bench, the long stop bench at both settings, the partition through placement and scan stitching with its floorplan and constraint checks, `signoff --early` at both levels, and the bench of the 128-bin derivative's partition |
| `make gds LEVEL=port_scheduler` | every stage of the partition, from synthesis to GDS, into `build/port_scheduler/` |
| `make views` | the partition's abstract and its Liberty views, one corner a session, for the top |
| `make gds LEVEL=upstream_shaper` | every stage of the top, on the partition's views, with the partition's GDS merged |
| `make rules`, `make floorplan-check`, `make scan-sim`, `make targets`, `make antenna-strict` (with `LEVEL=`), `make reset-sim`, `make flat-timing`, `make exceptions` | the project's own checks: the three product rules, the floorplan and scan targets of the placed database, the scan shift through every chain, the targets that `signoff` does not measure, the strict antenna check of the merged GDS, the four-state reset simulation, flat timing, and the endpoints under each timing exception |
| `make selftest` | each own check on the bad inputs in `tests/cases/`, where it must fail |
| `make model` | the flow-ownership models in Rumur |
| `make signoff` | both levels rebuilt to GDS, `signoff` run on each with `--record` (the partition's beside the top's flow), and every own check |
| `make handoff` | the hand-off views of both levels (database, DEF, GDS, LEF, Liberty, netlists, SPEF, standalone SDC, pin order, rule report) with their read-back checks, into `build/handoff/`; see `doc/integration.rst` |
| `make gds`, `make views`, `make signoff` and the own checks with `BINS=128` | the same for the 128-bin setting, into `build/128/`, with `signoff/LEVEL_128.toml` and `flow/LEVEL/bins128.tcl`; `make handoff BINS=128` builds the derivative's hand-off views |

The stages are synthesis, floorplan, scan, power grid, placement, scan stitching, clock tree, global route, route
(detailed routing and the clock trunks of rule 1) and finish (the hold and slew ECO on the extracted database,
antenna rounds, fill). Each writes a checkpoint under `build/LEVEL/` and runs again only when the content of one of
its inputs changes. `THREADS` pins the thread count (4 by default), since runs repeat exactly only at a fixed count.
The flow repairs each level against `constraints/LEVEL.flow.sdc`: the functional constraints with margins that only
the flow needs and `test_mode` left free. Sign-off reads the three mode files.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the top-level testbench, its reference model, and the Rumur models |
| `constraints/` | one SDC per level and mode (`func`, `shift`, `capture`), and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and level settings in `flow/LEVEL/` |
| `signoff/` | the sign-off configuration of each level, with the specification's locked limits |
| `doc/` | specification, interface, pipelines, testbench, model checking, design review and the integration manual |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs each is seen to fail on |

Open items stand in `tb/pending`. The `signoff` command accepts one list of open items, so this one list carries
the misses of the bench and of every other check.
