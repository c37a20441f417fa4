# Kaohsiung-SHP

Kaohsiung-SHP is the upstream rate shaper and earliest-deadline grant scheduler of a four-port GPON OLT MAC, in
IHP SG13G2 at 117.5 MHz. The top level `upstream_shaper` holds four copies of the hardened partition
`port_scheduler`, one for each PON port, and the logic the ports share: the configuration decoder, the 125 us frame
time base and the 256-group service shaper. Each partition schedules grants for 512 flows in four classes from
token buckets, deadline bins and a four-cycle decision loop, with three SRAMs. The top adds two group memories.

![Top level, release 1.3 at 64 bins](runs/release-1-3-top.png)

## Status

Release 1.3 is commit 5ee3eab, built at both settings: 64 bins a class (the release) and 128 (the derivative). It
carries the mends of design review rows P1 to P6 that release 1.2 (commit 65f39d1) brought, and differs from it by
the dequeue of the flow pipeline, which is equal to release 1.2's register for register and meets the placed slack
target again (L28), by two flow mends (L29, the release partition's setup after routing, and L30, diodes at the
top's memory inputs) and by two bench checks, of the clamp fault P4 and of the order of the frame lengths after a
core reset. Its runs (run record "Release 1.3", section "Release 1.3 runs") give `SIGNOFF PASS port_scheduler` and
`SIGNOFF PASS port_scheduler_128` with 29 checks each, and `SIGNOFF PASS upstream_shaper` and
`SIGNOFF PASS upstream_shaper_128` with 30 each, so release 1.3 is signed off at both levels of both settings.
Every own check passes at both settings: the rules, the floorplan checks, the scan shift, the targets, the strict
antenna check (worst 200.5 at 64 bins and 219.3 at 128, against the allowance of 220), the reset simulation and
flat timing. `make signoff` exits 0 at 64 bins. At 128 bins the same steps were run one by one, without the
partition's build steps, since the partition's finish stage had been run with the script of commit f67fd9f, which
differs only in the top's diode step (run record, section "Release 1.3 runs"). `make handoff` passes its read-back
checks on the release 1.3 databases at both settings (32 items for the partition and 37 for the top), and
`doc/integration.rst` gives the release 1.3 views. CI (`.ci/run` from a clean checkout with an empty home) passes
12 of 12 steps at 5ee3eab in 1,118 s.

The outlines are those of the earlier releases: 1,197.12 x 997.92 um and 6,894.72 x 1,149.12 um at 64 bins (held
in the flow settings), and 1,287.84 x 1,073.52 um and 7,348.32 x 1,224.72 um at 128 bins, derived in the
specification and stated as goals in the derivative's configurations, since the locked limits hold no outline for
it. The open items stand in the run record's section "Open" and, for the bench and checks, in `tb/pending`, which is
empty.

The figures come from the release 1.3 runs. The figures of earlier releases stand in the run records "Whole
rebuild", "Derivative at 128 bins" and "Release 1.2".

| Target (specification) | Release 1.3, 64 bins | Release 1.3, 128 bins | Run |
|---|---|---|---|
| `clk_core` 8.51 ns at the slow corner with 5% OCV | partition setup +0.305 ns, hold +0.065 ns (fast corner); top setup +0.220 ns, hold +0.097 ns | partition setup +0.314 ns, hold +0.082 ns (fast corner); top setup +0.407 ns, hold +0.108 ns | sign-off |
| `clk_pon` 6.43 ns | within the figures above at both levels; flat timing: passes in every mode at both corners, worst setup +0.061 ns (`clk_pon`, a clock gate in `u_port3`), worst hold +0.075 ns | within the figures above at both levels; flat timing: passes in every mode at both corners, worst setup +0.276 ns (`clk_pon`, a clock gate in `u_port2`), worst hold +0.090 ns | sign-off, `make flat-timing` |
| reset bound 6.43 ns across the levels (3.0 ns partition, 3.2 ns top) | both levels' bounds met in sign-off; flat timing: recovery passes in every mode, worst +0.535 ns | both levels' bounds met in sign-off; flat timing: recovery passes, worst +0.825 ns | sign-off, `make flat-timing` |
| placed slack within 5% of the period | met: partition -0.140 ns before repair (1.6% of the period, `now[0]` to `u_flow_pipeline.requeue_held_tat[16]`); top +0.605 ns (`clk_core`); the top's flow reset bound (`u_port3/rst_pon_n`) -0.746 ns before repair, met after it | met: partition +0.157 ns before repair on the clock paths, the flow's reset bound -1.909 ns before repair and met after it; top +0.308 ns (`clk_core`), its flow reset bound -0.453 ns before repair, met after it | flow reports |
| `frame_cycles` at most 4,860 | 4,858 | 4,858 | sign-off bench, test=workload |
| `grant_latency_cycles` at most 18 | 13 (an upper bound, see the testbench manual) | 13 | sign-off bench, test=latency |
| a backlogged flow is granted its demand | test=steady passes in sign-off's bench and gate-level runs at both levels | as at 64 bins | sign-off bench and gatesim |
| about 17,000 instances a partition, `BINS_PER_CLASS` 64 to 128 | 22,660 cells from synthesis, 26,188 placed after scan, the clock tree and repairs | 29,002 cells from synthesis, 33,335 placed | sign-off |
| about 80,000 placed instances in the block | 115,848 (11,096 at the top and 26,188 in each partition) | 144,758 (11,418 at the top and 33,335 in each partition) | sign-off |
| 48% of the free core area | 47.8% at the floorplan | 48.0% at the floorplan | flow reports |
| plain channels at most 40 um | 39.84 um (83 tracks) | 39.84 um (83 tracks) | `make targets` |
| static IR drop at most 1.5% per level | partition 0.071% at 29.5 mW; top 0.062% at 134.0 mW | partition 0.073% at 37.1 mW; top 0.075% at 164.8 mW | sign-off |
| rule 1, clock trunk at least 90% on Metal4 and Metal5 | no trunk net under 90%: partition 98.2%, top 99.4% | no trunk net under 90%: partition 98.5%, top 99.6% | `make rules` |
| rules 2 and 3 | no violation at either level | no violation at either level | `make rules` |
| port-register skew across the partitions | 106 ps (`clk_core`) and 111 ps (`clk_pon`), at most 300 | 154 ps (`clk_core`) and 149 ps (`clk_pon`), at most 300 | `make targets` |
| coverage 90% of lines and branches | partition 99.9% of lines and 98.8% of branches; top 99.7% and 98.3% | partition 99.9% and 98.5%; top 99.7% and 98.1% | sign-off |
| mutants 85% of 30 and 70% of 20 in control logic | partition 28 of 30 and 15 of 20; top 29 of 30 and 18 of 20 | partition 28 of 30 and 17 of 20; top 29 of 30 and 19 of 20 | sign-off |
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
