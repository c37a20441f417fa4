Whole rebuild
=============

Both levels were rebuilt from a clean checkout on the RTL of the report rule (freeze c0fd2f2) with ``make signoff
THREADS=6 SIGNOFF_THREADS=8``, through GDS, sign-off with ``--record`` and every own check. The partition gives
``SIGNOFF PASS port_scheduler`` and the top ``SIGNOFF PASS upstream_shaper``. Every stage ran in one session on
21 December 2026. The first checkout's build folder started empty, and the second's held only the partition's
folder copied from the first. The run of release 1.0 followed on the same databases (section "Release run").

Runs
----

The run of record is ``make signoff`` at commit 6e78705, in the second of two clean checkouts of this session,
brought to that commit by ``git pull`` with its working tree clean. Its partition stages from synthesis to route had
run in the first checkout and were copied over, and its top stages from synthesis to route had run in the second
checkout at 09936ef. Make found their inputs unchanged by content and reused them. The finish stage of both levels,
the views, both sign-off runs and the own checks ran in the run of record. Four faults of the flow and one stale
pending row stopped the earlier attempts, each fixed at its cause before the next.

.. list-table::
   :header-rows: 1

   * - Attempt, commit
     - What it reached
     - Fault and fix
   * - first checkout, bd8c32b
     - partition synthesis to GDS
     - ``make signoff`` exported the partition's ``BUILD``, ``RTL_FILES`` and ``SDC`` to the top's sub-make, whose
       synthesis then read the partition's RTL into the partition's folder. The recipe now unsets them (3be5308).
   * - first checkout again, 3be5308
     - partition sign-off, top to its finish stage
     - rule 1 failed on one partition trunk net, ``u_config_target.request_clk`` (design review L17): a trunk net
       left short now gets one more Metal4 and Metal5 run with ten repair iterations (4c7f2ee, run on a copy of
       the partition's folder). Sign-off failed only on the pending row of the gate-level steady run, which no
       longer failed (row removed, 09936ef). The top's slew ECO listed 180 repeaters, and its antenna round
       stopped with DRT-0352 (L18): other pins are judged on slew alone (eb3af88).
   * - second checkout, 09936ef and eb3af88
     - ``SIGNOFF PASS port_scheduler``, top to its finish stage
     - the slew ECO took 84 partition inputs for memory inputs (L18): the memory rule takes the memories alone
       (0aacdc5). The run was stopped.
   * - second checkout, 0aacdc5
     - partition finish stage, stopped
     - a copy of the top's build showed that the hold ECO had not run at +0.018 ns, under the top's 0.1 ns margin,
       since it started only below zero. It now starts under a trigger of each level, 0 in the partition and
       0.1 ns at the top (6e78705).
   * - run of record, 6e78705
     - every step
     -

The partition's finish stage ran to the end at 4c7f2ee and at 6e78705 and gave the same ``6_final.odb`` byte for
byte, since none of the changes between them touches a path that the partition takes. A copy of the top's build,
finished at 6e78705 outside the run while the partition's finish ran, gave the same ``6_final.odb`` as the run of
record.

.. image:: whole-rebuild-top.png
   :width: 100%

.. image:: whole-rebuild-partition.png
   :width: 60%

Misses by class
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Class
     - Before (partition fourth pass, top ``build/top8``, frozen RTL)
     - After (this run)
   * - function, design review C7
     - test=steady fails on the frozen RTL, every flow granted half its demand
     - the netlists come from the RTL of c0fd2f2, and sign-off's gate-level runs pass steady at both levels
       (partition: gatesim 22 of 22)
   * - reset bound across the levels, L14
     - partition 2.06 ns to its farthest reset pin against its 3.0 ns share; top 2.19 ns to ``u_port3``; flat
       timing not run on sign-off's netlists
     - ``flat_timing: PASS`` in every mode at both corners; worst recovery +0.890 ns in ``shift`` and ``capture``,
       at a register of the top, so every path into ``u_port3`` has more
   * - rule 1
     - partition 0 of 280 trunk nets under 90% (98.4%), top 0 of 320 (99.3%), on databases that were not both
       signed off
     - partition 0 of 290 (98.3%), top 0 of 319 (99.3%), rules 2 and 3 at 0 (``make rules``)
   * - hold at the top, L16
     - -0.023 ns from ``cfg_in_last`` to ``cfg_in_ready_reg/D`` at the fast corner
     - +0.034 ns worst hold at the top (``shift``, fast corner, ``group_read_data[36]_reg`` to
       ``u_group_shaper.s0_read_reg/SCD``), after 4 hold cells from the ECO's 0.1 ns trigger
   * - floorplan check
     - partition 36 of 36, top 60 of 60
     - partition 38 of 38, top 62 of 62 on ``6_1_stitch.odb``
   * - mutants
     - partition 28 of 30 and 14 of 20, top 28 of 30 and 18 of 20
     - partition 27 of 30 and 14 of 20; top 28 of 30 and 18 of 20 (survivors 12, 16, 91 and 106, as on the
       frozen RTL). The new partition survivor, mutant 2, was a real miss: the bench's stop run got a check that
       catches it after this run (ae2e5f3), and the check at that commit caught 28 of 30 and 14 of 20 at the
       partition (``--only lock,design,bench,mutants -j 3``, 384 s)

Sign-off
--------

The partition's sign-off took 15 minutes at ``-j 8``, DRC 924 s of it:

.. code-block:: text

   PASS  slack        57 of 57 items passed
         setup/func/slow_1p08V_125C 0.16457 ns, slot_strobe to phase[1]_reg/D
         hold/shift/fast_1p32V_m40C 0.095911 ns, u_flow_pipeline.entry_word[175]_reg/Q to ...slot_written_data[57]_reg/SCD
   PASS  electrical   28 of 28 items passed
         slew/func/slow_1p08V_125C 0 pins over; worst u_bin_lists.u_sram.u_macro/B_DIN[1] 0.5192 ns (at most 0.5952)
   PASS  ir           drop/VSS 0.070667 %, drop/VDD 0.067083 % (at most 1.5)
   PASS  mutants      27 of 30 caught, 14 of 20 caught in control logic
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed, 924 s
   SIGNOFF PASS port_scheduler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's sign-off took 50 minutes at ``-j 8``, DRC 2,868 s of it. It read the partition as a black box with the
views and GDS of the partition's run, whose report it checked (``levels``):

.. code-block:: text

   PASS  slack        57 of 57 items passed
         setup/func/slow_1p08V_125C 0 ns, u_port2/scan_out[0] to scan_lockup_0_u_port2/D
         hold/shift/fast_1p32V_m40C 0.03402 ns, group_read_data[36]_reg/Q to u_group_shaper.s0_read_reg/SCD
         recovery/shift/slow_1p08V_125C 0.89364 ns, rst_core_n to u_group_shaper.refresh_interval[0]_reg/RESET_B
   PASS  electrical   28 of 28 items passed
         slew/func/slow_1p08V_125C 0 pins over; worst u_group_shaper.u_bucket_high.u_macro/A_ADDR[7] 0.518 ns (at most 0.5952)
   PASS  clocks       port skew 0.217 ns (clk_core) and 0.267 ns (clk_pon), at most 0.5
   PASS  power        each port_scheduler counts with the 28.84 mW of its own run; 131.4 mW in all
   PASS  ir           drop/VSS 0.062917 %, drop/VDD 0.064 % (at most 1.5)
   PASS  mutants      28 of 30 caught (1 others proved equivalent), 18 of 20 caught in control logic
   PASS  drc          3 of 3 items passed, 2868 s
   PASS  levels       port_scheduler: build/signoff/port_scheduler/report.json says PASS
   SIGNOFF PASS upstream_shaper: 30 passed; not applicable: frozen, rebuilt, faults, record

The setup item of 0 ns is at a scan lockup latch, where the path borrows time through the open latch and is
reported at zero, as in every top pass.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - ``make rules``
     - PASS, 0 0 0, trunk share 98.3% (290 nets)
     - PASS, 0 0 0, trunk share 99.3% (319 nets)
   * - ``make floorplan-check``
     - 38 passed, 0 failed
     - 62 passed, 0 failed
   * - scan shift
     - SCAN PASS, 34 s
     - SCAN PASS, 944 s
   * - ``make antenna-strict``
     - the partition's cell is judged inside the top's GDS
     - failed in the run (no report: klayout saved it relative to the GDS's folder); run again by hand on the
       same GDS after the fix (08e04ee): ANTENNA PASS, 32 markers, all within the 220 allowance, worst ratio
       203.1, 836 s
   * - ``make targets``
     -
     - 4 passed: plain channels 39.84 um; port-register skew 75 ps (``clk_core``) and 83 ps (``clk_pon``) across
       the four copies, at most 300
   * - ``make reset-sim`` (RTL)
     - RESET PASS, 8,246 samples of 13 control outputs, 0 unknown
     -
   * - flat timing
     - ``flat_timing: PASS``, 112,309 instances, 32 partition exceptions applied
     -

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup ``clk_core`` / ``clk_pon`` (ns)
     - Hold ``clk_core`` / ``clk_pon`` (ns)
     - Instances
   * - partition
     - global route
     - +0.179 / +0.267
     - +0.097 / +0.138
     - 25,316
   * - partition
     - detailed route, extracted
     - +0.223 / +0.460
     - +0.047 / +0.115
     - 25,324
   * - top
     - global route
     - 0.000 / +0.088
     - +0.106 / +0.179
     - 10,844
   * - top
     - detailed route, extracted, after 4 hold cells and 2 slew buffers
     - 0.000 / +0.238
     - +0.043 / +0.155
     - 10,995

Release run
-----------

``make signoff`` ran again at 9518c49 in the checkout of the run of record, after the stop run's new check
(ae2e5f3) and the fix of the strict antenna script (08e04ee). Every stage of both levels was up to date by
content, so make rebuilt nothing, and the views, both sign-off runs and every own check ran again on the same
databases. This run is the one of release 1.0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off
     - ``SIGNOFF PASS port_scheduler: 29 passed``; setup +0.165 ns, hold +0.096 ns; mutants 28 of 30 and 14 of 20
   * - top sign-off
     - ``SIGNOFF PASS upstream_shaper: 30 passed``; setup 0 ns (lockup latch), hold +0.034 ns, IR 0.064% at
       131.4 mW; mutants 28 of 30 and 18 of 20; DRC 2,962 s
   * - ``make rules``
     - PASS at both levels, 0 0 0, trunk shares 98.3% and 99.3%
   * - ``make floorplan-check``
     - 38 and 62 passed, 0 failed
   * - scan shift
     - SCAN PASS at both levels (44 s and 1,162 s)
   * - ``make targets``
     - 4 passed, port-register skew 75 ps and 83 ps
   * - ``make antenna-strict``
     - ANTENNA PASS, 32 markers, all within the 220 allowance, worst ratio 203.1
   * - ``make reset-sim``
     - RESET PASS, 8,246 samples, 0 unknown
   * - flat timing
     - ``flat_timing: PASS``
   * - ``make`` exit
     - 0, the run took 68 minutes

``make -j2 handoff`` built the views of both levels from the same databases in the run of record's checkout (32
and 37 read-back checks passed, 0 failed, about 6 minutes) and found them up to date at 9518c49. ``make selftest``
passed 34 cases, 0 failed, on copies of the same databases.

What stays open
---------------

- No build input of the flow changed after 6e78705. The stop run's new check and the antenna script's fix were
  judged by the release run alone.
- The survivors that remain are argued equivalent or out of the specification's reach in the testbench manual,
  "Surviving mutants", by reading the RTL, and none of them is proved. Partition mutant 104 is a real fault of the
  find-first that only the long run ``test=wrap`` tells apart, outside sign-off's run list.
- Parasitics come from the kit's one nominal extraction, which sign-off scales by 1.12 and 0.88 for its slow and
  fast corners.
