# Kaohsiung-SHP

Kaohsiung-SHP is the upstream rate shaper and earliest-deadline grant scheduler of a four-port GPON OLT MAC, in
IHP SG13G2 at 117.5 MHz. The top level `upstream_shaper` holds four copies of the hardened partition
`port_scheduler`, one for each PON port, and the logic the ports share: the configuration decoder, the 125 us frame
time base and the 256-group service shaper. Each partition schedules grants for 512 flows in four classes from
token buckets, deadline bins and a four-cycle decision loop, with three SRAMs. The top adds two group memories.

![Top level, whole rebuild](runs/whole-rebuild-top.png)

## Status

Release 1.0 is commit 9518c49, and it is signed off. Its `make signoff` (run record "Whole rebuild", section
"Release run") gives `SIGNOFF PASS port_scheduler` with 29 checks passed and `SIGNOFF PASS upstream_shaper` with 30,
DRC and LVS with the kit's extra decks included, and every own check passes on the same databases: the three
product rules at both levels, the scan shift through every chain, the floorplan checks, the targets, the strict
antenna check of the merged GDS, the four-state reset simulation and flat timing of both levels in every mode.
`make handoff` builds the release's views, which `doc/integration.rst` describes. The release was built again from
clean checkouts with an empty build folder at df97ac2, 679220c, 5509211 and 434b680 (run record "Derivative at 128
bins", section "Release 1.0 rebuilt"): each `make signoff` exited 0 with the same verdicts and figures, and the
routed databases of the first two equal the release's byte for byte.

RTL freeze is declared at commit c0fd2f2 for both levels, the RTL of the report rule that fixes design review C7.
From that commit on, an RTL change needs a reason from a report, a review row or a failing test. The earlier
freeze, ea9bdb3, differs only in the report intake and the flow pipeline. Both levels' outlines are held in the flow
settings: 1,197.12 x 997.92 um for the partition (46.8% of its free core area at the floorplan) and 6,894.72 x
1,149.12 um for the top. Commit e010476 made the bin count a define of the package, and the release's synthesized
netlists of both levels are the same files before and after it.

Release 1.1 is the derivative at 128 bins a class, the plan's setting, built with `make BINS=128` into `build/128/`
from the same RTL and signed off through `signoff/port_scheduler_128.toml` and `signoff/upstream_shaper_128.toml`.
Release 1.1 is commit 434b680, and it is signed off. Its `make signoff BINS=128` from a clean checkout with an empty
build folder (run record "Derivative at 128 bins", section "Release 1.1 run") gives `SIGNOFF PASS
port_scheduler_128` with 29 checks and `SIGNOFF PASS upstream_shaper_128` with 30, and every own check passes on the
same databases: the rules, the floorplan checks, the scan shift, the targets, the strict antenna check, the reset
simulation and flat timing of both levels in every mode. The earlier run at 5509211 failed flat timing because the
script picked one port reference for both corners, unlike sign-off (section "Flat timing by corner"). The
derivative's configurations declare its RTL freeze for the RTL as it stands since e010476. Its outlines,
1,287.84 x 1,073.52 um and 7,348.32 x 1,224.72 um, are derived in the specification and stated as goals in its
configurations, since the locked limits hold no outline for it. Release 1.0 was built again at 434b680 beside it and
signed off with its own figures.

Commit f308d17, after release 1.1, gives the bench's `stop` run two more wrapped-window holds, which catch top
mutants 24 and 91 of the 128-bin draw. Through `signoff run --only`, its bench and gate-level runs pass at both
levels of both settings (the gate-level runs on the netlists of the release runs at 434b680), and its coverage and
mutant checks pass at both 128-bin levels. A whole `make signoff` of that commit has not been run.

The figures of release 1.0 come from the run record "Whole rebuild" (layouts built at 6e78705, signed off again at
9518c49), and those of release 1.1 from the release 1.1 run of "Derivative at 128 bins" at 434b680, unless the last
column says otherwise. A dash marks a figure not yet measured.

| Target (specification) | Release 1.0 (64 bins) | Release 1.1 (128 bins) | Run |
|---|---|---|---|
| `clk_core` 8.51 ns at the slow corner with 5% OCV | partition setup +0.165 ns, hold +0.096 ns (fast corner); top setup 0 ns at a scan lockup latch (time borrowed), hold +0.034 ns | partition setup +0.269 ns, hold +0.082 ns (fast corner); top setup 0 ns at a scan lockup latch (time borrowed), hold +0.031 ns | sign-off |
| `clk_pon` 6.43 ns | within the figures above at both levels; flat timing: passes in every mode at both corners, hold +0.034 ns | within the figures above at both levels; flat timing: passes in every mode at both corners, hold +0.095 ns (fast) and +0.003 ns (slow) at `u_frame_timer.sync_seen_reg/D` | sign-off, `make flat-timing` |
| reset bound 6.43 ns across the levels (3.0 ns partition, 3.2 ns top) | partition: its 3.0 ns bound met in every mode, +0.598 ns worst (`shift`); flat timing: passes, worst recovery +0.890 ns in `shift` and `capture` | both levels' bounds met in sign-off; flat timing: worst recovery +0.856 ns (`shift`, `capture`) | sign-off, `make flat-timing` |
| placed slack within 5% of the period | partition +0.071 ns (`clk_core`); top +0.531 ns (`clk_core`), and -0.453 ns at 2 endpoints on the flow's own 2.6 ns bound from `rst_pon_n` to `u_port3`, set 0.6 ns under the top's 3.2 ns share, met from global routing on (+0.088 ns) | partition -0.333 ns before repair (3.9% of the period; decision loop -0.164 ns), +0.050 ns after repair, first pass; top -0.488 ns at placement on the flow's own 2.6 ns bound to `u_port3/rst_pon_n`, -0.038 ns after routing, sixth pass | flow reports |
| `frame_cycles` at most 4,860 | 4,858 | 4,858 | sign-off bench, test=workload |
| `grant_latency_cycles` at most 18 | 13 (an upper bound, see the testbench manual) | 13 | sign-off bench, test=latency |
| a backlogged flow is granted its demand | test=steady passes on the RTL and both netlists; 500 frames: every flow at its demand, worst lag three to five frames of demand against six allowed | test=steady passes in sign-off's gate-level runs at both levels | sign-off gatesim; Backlogged flow bench |
| about 17,000 instances a partition, `BINS_PER_CLASS` 64 to 128 | 64 bins: 21,881 cells from synthesis, 25,324 placed after scan, the clock tree and repairs | 28,210 cells from synthesis, 32,312 placed | sign-off |
| about 80,000 placed instances in the block | 112,291 (10,995 at the top and 25,324 in each partition) | 140,545 (11,297 at the top and 32,312 in each partition) | sign-off |
| 48% of the free core area | 46.8% at the floorplan | 47.3% at the floorplan | flow reports |
| plain channels at most 40 um | 39.84 um (83 tracks) | 39.84 um (83 tracks), first pass | `make targets` |
| static IR drop at most 1.5% per level | partition 0.071% (VSS) and 0.067% (VDD) at 28.8 mW; top 0.063% (VSS) and 0.064% (VDD) at 131.4 mW, the partitions counted at their own 28.8 mW each | partition 0.072% at 36.9 mW; top within 1.5% in sign-off at 163.8 mW | sign-off |
| rule 1, clock trunk at least 90% on Metal4 and Metal5 | no trunk net under 90%: partition 98.3% (290 nets), top 99.3% (319 nets) | no trunk net under 90%: partition 98.3%, top 99.6% (343 nets) | `make rules` |
| rules 2 and 3 | no violation at either level | no violation at either level | `make rules` |
| port-register skew across the partitions | 75 ps (`clk_core`) and 83 ps (`clk_pon`), at most 300 | 265 ps (`clk_core`) and 177 ps (`clk_pon`), at most 300 | `make targets` |
| coverage 90% of lines and branches | partition 99.5% of lines and 98.2% of branches; top 99.4% and 97.9% | partition 99.5% of lines and 97.9% of branches; top 99.4% and 97.8% | sign-off |
| mutants 85% of 30 and 70% of 20 in control logic | partition 28 of 30 and 14 of 20; top 28 of 30 and 18 of 20 | partition 28 of 30 and 16 of 20; top 27 of 30 and 17 of 20, and 28 of 30 and 18 of 20 with the bench of f308d17 (`signoff run --only mutants`) | sign-off |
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
| `scripts/ci.sh` | the test command: bench, coverage and mutant runs of both levels through `signoff`, the long idle bench, the partition through placement and scan stitching with its floorplan and constraint checks, `signoff --early` at both levels, and the bench of the 128-bin derivative's partition |
| `make gds LEVEL=port_scheduler` | every stage of the partition, from synthesis to GDS, into `build/port_scheduler/` |
| `make views` | the partition's abstract and its Liberty views, one corner a session, for the top |
| `make gds LEVEL=upstream_shaper` | every stage of the top, on the partition's views, with the partition's GDS merged |
| `make rules`, `make floorplan-check`, `make scan-sim`, `make targets`, `make antenna-strict` (with `LEVEL=`), `make reset-sim`, `make flat-timing`, `make exceptions` | the project's own checks: the three product rules, the floorplan and scan targets of the placed database, the scan shift through every chain, the targets that `signoff` does not measure, the strict antenna check of the merged GDS, the four-state reset simulation, flat timing, and the endpoints under each timing exception |
| `make selftest` | each own check on the bad inputs in `tests/cases/`, where it must fail |
| `make model` | the flow-ownership models in Rumur |
| `make signoff` | both levels rebuilt to GDS, `signoff` run on each with `--record` (the partition's beside the top's flow), and every own check |
| `make handoff` | the hand-off views of both levels (database, DEF, GDS, LEF, Liberty, netlists, SPEF, standalone SDC, pin order, rule report) with their read-back checks, into `build/handoff/`; see `doc/integration.rst` |
| `make gds`, `make views`, `make signoff` and the own checks with `BINS=128` | the same for the 128-bin derivative of release 1.1, into `build/128/`, with `signoff/LEVEL_128.toml` and `flow/LEVEL/bins128.tcl`; `make handoff BINS=128` built the derivative's views on the release 1.1 run's databases, read-back checks passing |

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
