# Kaohsiung-SHP

Kaohsiung-SHP is the upstream rate shaper and earliest-deadline grant scheduler of a four-port GPON OLT MAC, in
IHP SG13G2 at 117.5 MHz. The top level `upstream_shaper` holds four copies of the hardened partition
`port_scheduler`, one for each PON port, and the logic the ports share: the configuration decoder, the 125 us frame
time base and the 256-group service shaper. Each partition schedules grants for 512 flows in four classes from
token buckets, deadline bins and a four-cycle decision loop, with three SRAMs. The top adds two group memories.

![Top fifth pass](runs/top-fifth-pass.png)

## Status

Both levels pass sign-off. The partition's third pass gives `SIGNOFF PASS port_scheduler` with 28 checks passed, and
the top's fifth pass, which merges that partition, gives `SIGNOFF PASS upstream_shaper` with 30 checks passed, DRC
with the kit's extra decks and LVS included. Their figures are in `runs/signoff.csv`, and the records "Partition
third pass" and "Top third to fifth passes" in `runs/` give the runs. The design is not yet done, since two of the
project's own checks still fail. Rule 1 is missed by short clock trunk nets at both levels (51 and 87 nets under
90%). Flat timing of both levels together misses the test-mode reset bound to the far partition by 1.94 ns (design
review L14). Both misses stand in `tb/pending` with their causes. The flow now carries the rule 1 step
(`flow/clock_trunks.tcl`) and more antenna rounds, which came after these databases and have not yet run in a
sign-off pass. `make signoff`, the whole rebuild with sign-off, has not yet been run end to end.

RTL freeze is declared at commit ea9bdb3 for both levels. From that commit on, an RTL change needs a reason from a
report, a review row or a failing test. `doc/specification.rst` states the die outline that the frozen RTL's
synthesis gives: 1,197.12 x 997.92 um for the partition (47.0% of its free core area) and 6,894.72 x 1,149.12 um
for the top.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| `clk_core` 8.51 ns at the slow corner with 5% OCV | partition +0.148 ns setup, +0.090 ns hold (sign-off); top: every slack item passes, hold +0.058 ns at the fast corner (sign-off) | Partition third pass, 37e7792; Top fifth pass, e95a628 |
| `clk_pon` 6.43 ns | within the figures above at both levels; flat timing of both levels: setup and hold pass in every mode (hold +0.058 / +0.133 ns), recovery -1.937 ns on the test-mode reset bypass to `u_port3` | same runs |
| placed slack within 5% of the period | partition +0.365 ns, top +0.109 ns, after placement | Partition third pass; Top fifth pass |
| `frame_cycles` at most 4,860 | 4,857 | bench, test=workload |
| `grant_latency_cycles` at most 18 | 13 (an upper bound, see the testbench manual) | bench, test=latency |
| about 17,000 instances a partition, `BINS_PER_CLASS` 64 to 128 | 64 bins: 21,931 cells from synthesis, 25,407 placed after the clock tree and repairs | Partition third pass |
| about 12,000 instances at the top | 10,974 placed at the top's own level | Top fifth pass |
| 48% of the free core area | 47.0% at the floorplan | Partition third pass |
| plain channels at most 40 um | 39.84 um (83 tracks) | Top fifth pass (`make targets`) |
| static IR drop at most 1.5% per level | partition 0.077% at 29.9 mW of workload power (sign-off); top passes (sign-off) | Partition third pass; Top fifth pass |
| rule 1, clock trunk at least 90% on Metal4 and Metal5 | 96.3% (partition) and 97.5% (top) in all, but 51 of 287 and 87 of 315 short trunk nets under 90% | `make rules` on the partition's third and the top's fifth pass |
| rules 2 and 3 | no violation at either level | `make rules` |
| port-register skew across the partitions | 142 ps (`clk_core`), 183 ps (`clk_pon`), at most 300 | Top fifth pass (`make targets`) |
| coverage 90% of lines and branches | partition 99.5% of lines and 98.1% of branches | Partition third pass |
| mutants 85% of 30 and 70% of 20 in control logic | partition 28 of 30 and 14 of 20; top 28 of 30 and 18 of 20 | Partition third pass; Top fifth pass |
| DRC and LVS | clean at both levels (sign-off, the kit's extra decks included) | Partition third pass; Top fifth pass |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Rumur (Debian package `rumur`). Nothing of the kit is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command: bench, coverage and mutant runs of both levels through `signoff`, the long idle bench, the partition through placement and scan stitching with its floorplan and constraint checks, and `signoff --early` at both levels |
| `make gds LEVEL=port_scheduler` | every stage of the partition, from synthesis to GDS, into `build/port_scheduler/` |
| `make views` | the partition's abstract and its Liberty views, one corner a session, for the top |
| `make gds LEVEL=upstream_shaper` | every stage of the top, on the partition's views, with the partition's GDS merged |
| `make rules`, `make scan-sim`, `make targets` (with `LEVEL=`), `make reset-sim`, `make flat-timing` | the project's own checks: the three product rules, the scan shift through every chain, the targets that `signoff` does not measure, the four-state reset simulation and flat timing |
| `make selftest` | each own check on the bad inputs in `tests/cases/`, where it must fail |
| `make model` | the flow-ownership models in Rumur |
| `make signoff` | both levels rebuilt to GDS, `signoff` run on each, and every own check |

Each stage writes a checkpoint under `build/LEVEL/` and runs again only when the content of one of its inputs
changes. `THREADS` pins the thread count (4 by default), since runs repeat exactly only at a fixed count. The flow
repairs each level against `constraints/LEVEL.flow.sdc` where one exists: the functional constraints with margins
that only the flow needs, and `test_mode` left free at the top. Sign-off reads the three mode files.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the top-level testbench, its reference model, and the Rumur models |
| `constraints/` | one SDC per level and mode (`func`, `shift`, `capture`), and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and level settings in `flow/LEVEL/` |
| `signoff/` | the sign-off configuration of each level, with the specification's locked limits |
| `doc/` | specification, interface, pipelines, testbench, model checking and design review |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs each is seen to fail on |

Open items stand in `tb/pending`. The `signoff` command accepts one list of open items, so this one list carries
the misses of the bench and of every other check.
