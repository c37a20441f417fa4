Closure pass on the frozen RTL
==============================

This pass took both levels through the flow again on the frozen RTL of commit ea9bdb3, with the fixes for the
reset bound across the levels (design review L14), rule 1 inside the route stage, and an ECO for the last slew and
hold misses. The partition's fourth pass gives ``SIGNOFF PASS port_scheduler``. The top's sign-off on that
partition failed on two hold endpoints (design review L16); the finish stage was fixed and run again, but its
sign-off did not run, since the machine that held the build folder was replaced and the folder was lost. The
accounting fault C7 is fixed in the RTL of a later commit, which this pass does not lay out. The whole rebuild of
both levels on that RTL has its own record ("Whole rebuild").

Runs
----

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Flow commit
   * - partition, synthesis to route
     - ``make gds LEVEL=port_scheduler BUILD=build/ps5 THREADS=4``
     - a6583f5
   * - partition, finish stage
     - the same in ``build/ps6``, a copy of ``build/ps5`` restarted at its ``6_4_route`` checkpoint
     - f90c5ad
   * - partition, sign-off
     - ``signoff run signoff/port_scheduler.toml -D build=build/ps6 --out build/signoff_ps6 -j 6 --record``
     - 22c15ca records it
   * - top, synthesis to route
     - ``make gds LEVEL=upstream_shaper BUILD=build/top7 PARTITION_BUILD=build/ps5 THREADS=4``
     - 03313da to fe2e084
   * - top, finish stage
     - the same in ``build/top8``, a copy of ``build/top7`` restarted at its ``6_4_route`` checkpoint, with
       ``PARTITION_BUILD=build/ps6``
     - d15c602
   * - top, sign-off
     - ``signoff run signoff/upstream_shaper.toml -D build=build/top8 -D partition=build/ps6 --out
       build/signoff_top8 -j 8``, from a work tree at d15c602
     - not recorded (SIGNOFF FAIL)
   * - top, finish stage again
     - the same in ``build/top9``, a copy of ``build/top7``, from a work tree at d15c602 with the finish stage of
       d8244ac
     - d8244ac; the stage ended, its sign-off did not run

The route stage was split at its ``6_4_route`` checkpoint into a route and a finish stage while these runs went on
(f90c5ad). The first half is the route script of the earlier commit, so both copies kept their checkpoint, their
route stamps were renewed for the new script, and only the finish stage ran in them. In ``build/top8`` the stamps
were rewritten before the databases were dated again, so make ran synthesis to global routing a second time. That
run gave a global-route database byte for byte equal to ``build/top7``'s, which shows that the stages repeat exactly
at four threads and that the copied ``6_4_route`` checkpoint belongs to it. The top's views were written from
``build/ps5``. Written again from ``build/ps6``, the abstract is the same file and the Liberty views differ only in
the fifth decimal of three setup values, since the slew ECO adds two buffers inside the partition and changes no
port's path.

Misses by class
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Class
     - Before (partition third pass, top fifth pass)
     - After (this pass)
   * - reset bound across the levels (L14)
     - flat timing: recovery -1.937 ns in ``shift`` and ``capture`` to ``u_port3``: 3.44 ns of top wiring, 4.68 ns
       through a chain of ``sg13g2_buf_1`` in the partition
     - partition: bypass to its farthest flop 2.06 ns at global route against its 3.0 ns share; top: 2.19 ns
       (``rst_core_n``) and 1.88 ns (``rst_pon_n``) to ``u_port3`` through a ``sg13g2_buf_16`` trunk against 3.2 ns;
       flat timing did not run on sign-off's netlists of this pass, since the top's sign-off failed
   * - rule 1
     - partition 51 of 287 trunk nets under 90% (96.3%), top 87 of 315 (97.5%)
     - partition 0 of 280 (98.4%), top 0 of 318 (99.3%); rules 2 and 3 stay at 0 (``make rules``)
   * - electrical, partition
     - the reset share trial: ``u_bin_lists.u_sram.u_macro/B_BM[8]`` 0.662 ns, ``B_DIN[9]`` 0.615 ns against the
       memory's 0.595 ns
     - 0.516 ns worst (``B_DIN[10]``), after the slew ECO put ``sg13g2_buf_4`` beside the two hold delay cells
       that drove 400 um of route to the memory
   * - electrical and hold, top
     - the first sign-off of ``build/top7`` (stopped once these failed): ``u_bucket_low`` ``B_ADDR[3]`` 0.618 ns and
       ``A_ADDR[3]`` 0.597 ns against 0.595 ns; hold -0.026 ns from ``cfg_in_last`` to ``cfg_in_ready_reg/D`` at the
       fast corner, 2 endpoints
     - ``build/top8``: electrical passes; hold -0.023 ns at ``cfg_in_ready_reg/D`` from ``cfg_in_last`` at the
       fast corner, 2 endpoints, after a repair margin of 0.1 ns (design review L16). ``build/top9``, with the
       constraints read after the parasitics in the ECO: 28 hold cells and 169 slew buffers, not signed off
   * - floorplan check at the top
     - 7 failures on items written for the partition
     - 60 of 60 on the top's stitched database, 36 of 36 on the partition's
   * - excepted endpoints
     - 12,188 of 30,860, without an account
     - 12,176 of 30,854, accounted below
   * - mutants
     - partition 28 of 30 and 14 of 20, top 28 of 30 and 18 of 20
     - the same counts on this RTL; each survivor has its finding in the testbench manual, and the long run
       ``test=wrap`` tells partition mutant 104 apart outside sign-off's run list

Reset share
-----------

The partition's flow constraints free ``test_mode`` and its mode files bound the reset pins at its 3.0 ns share,
so repair built the bypass as a tree of ``sg13g2_buf_8`` and ``sg13g2_buf_4`` instead of the chain of ``buf_1``.
At global route the farthest endpoint was a clock gate's enable in the flow pipeline:

.. code-block:: text

   u_flow_pipeline.g_entry[0].u_gate.u_cell/GATE    2.63    2.06    0.57 (MET)
   u_decision_loop.upper_mask[22]_reg/RESET_B       2.67    2.05    0.62 (MET)

The top's flow bounds the partitions' reset pins at 2.6 ns, 0.6 ns under its 3.2 ns share, since the check at a
pin adds the partition model's own reset arc (-1.15 ns for ``rst_core_n``, +0.38 ns for ``rst_pon_n`` in these
views). Repair replaced the fifth pass's chain of ``buf_4`` and ``buf_8`` with ``buf_16`` repeaters:

.. code-block:: text

   u_port3/rst_pon_n (port_scheduler)      2.22    1.88    0.34 (MET)
   u_port2/rst_pon_n (port_scheduler)      2.22    1.82    0.40 (MET)
   u_port3/rst_core_n (port_scheduler)     3.72    2.19    1.53 (MET)

Flat timing left out the partition's exceptions on its own ports from a74530d on. They had found the top's ports
of the same name, so with the new 3.0 ns share they would have bounded the whole path from the top's port.

Slew and hold ECO
-----------------

The finish stage extracts the routed database again after the hold ECO and puts a ``sg13g2_buf_4`` beside the
driver of every memory input that comes within a fifth of its 0.595 ns limit and of every other pin over the
flow's limits, with the placed cells locked. In the partition it found the two bin-table inputs. At the top it
added 56 hold cells with a margin of 0.1 ns and then buffered 169 nets over the top flow's 240 fF and 2.0 ns
limits.

Excepted endpoints
------------------

``make exceptions`` (``scripts/exception_report.sh``) on ``build/ps6/6_final.odb`` gives sign-off's count: the
reach of each exception, summed over exceptions and modes, 12,176. Distinct endpoints are 6,088, since each bound
has a hold false path on the same endpoints. No exception covers a path that starts and ends on one clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Endpoints
     - Endpoints
   * - every mode
     - the reset ports' bound and their hold false path
     - 4 in ``func`` (two synchronizer first stages, two diodes), 2,912 in ``shift`` and ``capture`` (every flop's
       reset pin through the test-mode bypass, 6 clock gate enables, synchronizer first stages)
     - 8 / 5,824
   * - every mode
     - Gray pointers and peer resets into two-flop synchronizers, both directions, bound and hold false path
     - 19 in ``func``, 17 in the test modes
     - 38 / 34
   * - every mode
     - report FIFO words read on ``clk_core``
     - 29 registers in the flow pipeline
     - 58
   * - every mode
     - grant FIFO words read on ``clk_pon``
     - 40 grant registers
     - 80

The reset ports' hold false path governs no endpoint in any mode, since an unclocked port has no removal path.

Sign-off
--------

.. code-block:: text

   PASS  electrical   28 of 28 items passed
         slew/func/slow_1p08V_125C 0 pins over; worst u_bin_lists.u_sram.u_macro/B_DIN[10] 0.5157 ns (at most 0.5952)
   PASS  slack        57 of 57 items passed
         setup/func/slow_1p08V_125C 0.22811 ns, slot_strobe to phase[1]_reg/D
   PASS  ir           drop/VSS 0.068417 %, drop/VDD 0.067667 % (at most 1.5)
   PASS  mutants      28 of 30 caught, 14 of 20 caught in control logic
   PASS  drc          3 of 3 items passed, 1888 s
   SIGNOFF PASS port_scheduler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's sign-off of ``build/top8`` failed on hold alone, at two endpoints behind ``cfg_in_last``, where the
flow had read +0.1 ns. Its log was in the lost build folder, so its lines are not quoted here.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition (``build/ps6``)
     - Top (``build/top8``)
   * - ``make rules``
     - PASS, 0 0 0, trunk share 98.4%
     - PASS, 0 0 0, trunk share 99.3% (320 nets)
   * - ``make floorplan-check`` on ``6_1_stitch.odb``
     - 36 passed
     - 60 passed
   * - scan shift (``scripts/scan_shift.sh``)
     - PASS, 64 s
     - PASS on ``build/top7``, about 22 minutes
   * - ``make targets``
     - 
     - port-register skew 133 ps (``clk_core``) and 195 ps (``clk_pon``), at most 300
   * - ``make reset-sim`` (RTL)
     - PASS, 8,246 samples of 13 control outputs, 0 unknown
     -
   * - flat timing
     - not run on this pass's sign-off netlists
     -

What stays open
---------------

- The top is not signed off on this pass: the fixed finish stage of ``build/top9`` was not judged by sign-off.
- Flat timing of the two levels was not run on this pass.
- These layouts carry the RTL of ea9bdb3, whose backlogged-flow run fails (design review C7).

All three are taken up by the whole rebuild on the RTL of c0fd2f2 ("Whole rebuild").
