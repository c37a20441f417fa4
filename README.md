# Kaohsiung-SHP

Kaohsiung-SHP is the upstream rate shaper and earliest-deadline grant scheduler of a four-port GPON OLT MAC, in
IHP SG13G2 at 117.5 MHz. The top level `upstream_shaper` holds four copies of the hardened partition
`port_scheduler`, one for each PON port, and the logic the ports share: the configuration decoder, the 125 us frame
time base and the 256-group service shaper. Each partition schedules grants for 512 flows in four classes from
token buckets, deadline bins and a four-cycle decision loop, with three SRAMs. The top adds two group memories.

![Top level, release 1.2 at 64 bins](runs/release-1-2-top.png)

## Status

Release 1.2 is commit 65f39d1, built at both settings: 64 bins a class (the release) and 128 (the derivative). It
mends the faults of design review rows P1 to P6, which releases 1.0 (commit 9518c49) and 1.1 (commit 434b680) carry:
flow-bucket compares beyond the signed window of 2^17 cycles (P1 to P4), the frame's room held by a candidate that
is then deferred, which kept other groups' flows from being granted (P6), and scan lockup latches clocked by the
partition that they feed (P5). Its two runs of `make signoff` (run record "Release 1.2", section "Release 1.2
runs") give `SIGNOFF PASS port_scheduler` and `SIGNOFF PASS port_scheduler_128` with 29 checks each, and `SIGNOFF PASS upstream_shaper` and `SIGNOFF PASS upstream_shaper_128` with 30 each, so release 1.2 is signed off at both levels of both settings. Of the own checks, the rules, the floorplan checks, the scan shift, the targets, the reset simulation and flat timing pass at both settings, and the strict antenna check passes at 128 bins (worst 202.1) and fails at the 64-bin top with 10 markers over the 220 allowance (worst 251.0, `Ant.b_Metal4`, at an input of the group memory `u_group_shaper.u_bucket_low`), so that run exits 2 while the 128-bin run exits 0. Both runs ran in the checkouts of the runs at e3988b7, first laid out from clean checkouts
with an empty build folder at 14397c9, and kept every stage whose inputs' content was unchanged: the partitions'
layouts are those of 14397c9 and the tops' those of e3988b7, and no RTL or flow file changed after 14397c9 but the
top's settings. `make handoff` has not been run on the release 1.2 databases, so `doc/integration.rst` describes
the views of releases 1.0 and 1.1.

The bench's `bucket_room` run (`bucket_window` and `room`) fails on the RTL of releases 1.0 and 1.1 at both
settings and passes on that of release 1.2. The scan shift passes at the top with the latches in their new place.
The RTL of release 1.2 differs from the RTL freeze at c0fd2f2 only by the mends of P1 to P4 and P6, in the flow
pipeline, the bin lists, the grant former, the decision loop and the partition's top module. The outlines are
those of releases 1.0 and 1.1: 1,197.12 x 997.92 um and 6,894.72 x 1,149.12 um at 64 bins (held in the flow
settings), and 1,287.84 x 1,073.52 um and 7,348.32 x 1,224.72 um at 128 bins, derived in the specification and
stated as goals in the derivative's configurations, since the locked limits hold no outline for it.

The figures come from the release 1.2 runs unless the last column says otherwise. The figures of releases 1.0
and 1.1 stand in the run records "Whole rebuild" and "Derivative at 128 bins".

| Target (specification) | Release 1.2, 64 bins | Release 1.2, 128 bins | Run |
|---|---|---|---|
| `clk_core` 8.51 ns at the slow corner with 5% OCV | partition setup +0.004 ns, hold +0.055 ns (fast corner); top setup +0.497 ns, hold +0.107 ns | partition setup +0.224 ns, hold +0.056 ns (fast corner); top setup +0.426 ns, hold +0.090 ns | sign-off |
| `clk_pon` 6.43 ns | within the figures above at both levels; flat timing: passes in every mode at both corners, worst hold +0.069 ns | within the figures above at both levels; flat timing: passes in every mode at both corners, worst hold +0.089 ns | sign-off, `make flat-timing` |
| reset bound 6.43 ns across the levels (3.0 ns partition, 3.2 ns top) | both levels' bounds met in sign-off; flat timing: recovery passes in every mode | both levels' bounds met in sign-off; flat timing: recovery passes, worst +1.092 ns | sign-off, `make flat-timing` |
| placed slack within 5% of the period | missed: partition -0.557 ns before repair (6.5% of the period, `u_flow_pipeline.dequeue_merge_reg` to `entry_size`), +0.054 ns after repair; top +0.104 ns (`clk_core`), and -0.316 ns at 2 endpoints on the flow's own 2.6 ns reset bound to `u_port3/rst_pon_n`, met after routing | missed: partition -0.942 ns before repair (11.1%, the same path), -0.000 ns after repair; top +0.589 ns (`clk_core`), and -0.432 ns at 1 endpoint on the flow's own 2.6 ns reset bound to `u_port3/rst_pon_n`, met after routing | flow reports |
| `frame_cycles` at most 4,860 | 4,858 | 4,858 | sign-off bench, test=workload |
| `grant_latency_cycles` at most 18 | 13 (an upper bound, see the testbench manual) | 13 | sign-off bench, test=latency |
| a backlogged flow is granted its demand | test=steady passes in sign-off's bench and gate-level runs at both levels | as at 64 bins | sign-off bench and gatesim |
| about 17,000 instances a partition, `BINS_PER_CLASS` 64 to 128 | 22,340 cells from synthesis, 26,063 placed after scan, the clock tree and repairs | 28,520 cells from synthesis, 32,708 placed | sign-off |
| about 80,000 placed instances in the block | 115,256 (11,004 at the top and 26,063 in each partition) | 142,085 (11,253 at the top and 32,708 in each partition) | sign-off |
| 48% of the free core area | 47.6% at the floorplan | 47.7% at the floorplan | flow reports |
| plain channels at most 40 um | 39.84 um (83 tracks) | 39.84 um (83 tracks) | `make targets` |
| static IR drop at most 1.5% per level | partition 0.074% at 29.5 mW; top 0.069% at 134.1 mW | partition 0.070% at 37.0 mW; top 0.064% at 164.2 mW | sign-off |
| rule 1, clock trunk at least 90% on Metal4 and Metal5 | no trunk net under 90%: partition 98.1%, top 99.4% | no trunk net under 90%: partition 98.5%, top 99.3% | `make rules` |
| rules 2 and 3 | no violation at either level | no violation at either level | `make rules` |
| port-register skew across the partitions | 186 ps (`clk_core`) and 186 ps (`clk_pon`), at most 300 | 248 ps (`clk_core`) and 121 ps (`clk_pon`), at most 300 | `make targets` |
| coverage 90% of lines and branches | partition 99.7% of lines and 98.5% of branches; top 99.5% and 98.1% | partition 99.7% and 98.2%; top 99.5% and 97.9% | sign-off |
| mutants 85% of 30 and 70% of 20 in control logic | partition 28 of 30 and 15 of 20; top 28 of 30 and 19 of 20 | partition 28 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | sign-off |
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
| `make gds`, `make views`, `make signoff` and the own checks with `BINS=128` | the same for the 128-bin setting, into `build/128/`, with `signoff/LEVEL_128.toml` and `flow/LEVEL/bins128.tcl`; `make handoff BINS=128` built the views of release 1.1 on its databases, read-back checks passing, and has not been run on release 1.2 |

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
