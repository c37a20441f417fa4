Partition third pass
====================

``port_scheduler`` was taken from synthesis to GDS with ``make gds LEVEL=port_scheduler`` on the stage scripts and
constraints of commit 37e7792 and the RTL of commit ea9bdb3, then signed off with ``signoff run
signoff/port_scheduler.toml -D build=build/ps_final -j 6 --record``. The stages up to global routing ran at 8
threads in ``build/port_scheduler``, and the route and GDS stages again at 4 threads in a copy of that folder,
``build/ps_final``, so that the top's sign-off could go on reading the first copy. The RTL differs from the second
pass only in its assertions, which now wait for the first reset. Synthesis still gives a netlist of its own (21,931
cells against 22,043), since ABC's result follows the order of the nets.

Changes since the second pass
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - framer budgets of 2.8 ns in and 3.1 ns out in all three modes
     - design review C5: the top's budgets plus its wiring to the partition pins
   * - framer ports close hold with 0.25 ns (inputs) and 0.4 ns (outputs) to spare
     - the top's first pass put 155 delay cells into its 15 um south gap (design review L2)
   * - flow-only hold margins: 0.21 ns of hold uncertainty at the memory clock pins, framer ports 0.15 ns beyond
       sign-off's budget (``constraints/port_scheduler.flow.sdc``)
     - detailed routing took about 0.16 ns of hold slack from these endpoints (design review L7)
   * - an antenna round after detailed routing, with a diode on a blocked spot legalized among locked cells
     - the second pass ended with five antenna nets on wires that routing lengthened
   * - a hold repair on the extracted routed database when hold is negative (``flow/eco.tcl``)
     - the last misses after routing

Trials
------

Each trial below ran the stages that its change touched and was stopped or finished as the table says. The
figures are the flow's own, at the slow corner for setup and over both corners for hold.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Next
   * - the second pass's flow with the antenna round after routing
     - routed with no router violation and no antenna net, setup +0.329 ns, hold -0.089 ns at the flow table's data
       inputs after routing, against +0.048 ns at global route
     - hold budgets and margins
   * - framer ports at ``-min -0.4``, hold margin 0.1 ns, repair after routing
     - hold -0.279 ns after routing (128 endpoints); the repair stopped on GRT-0116 in the incremental global route,
       which restores the other nets from guides that detailed routing has outgrown
     - a wider margin; the repair leaves that congestion to the detailed router
   * - hold margin of 0.25 ns on every path
     - 28,629 instances after the clock tree (+3,465 delay cells), 61.8% of the free rows, stopped
     - margins only where routing takes slack
   * - flow margins, framer inputs at ``-min -0.55`` in the flow
     - ``report_valid`` setup -0.100 ns at global route with 1.4 ns of delay cells on the path, stopped
     - inputs at ``-min -0.25`` (flow ``-0.4``)
   * - this pass, first route stage
     - the antenna round's diode ``ANTENNA_46`` stood on a blocked spot, and the stage stopped at
       ``check_placement`` after fill
     - the diode legalized among locked cells

Result
------

.. image:: partition-third-pass.png
   :width: 60%

.. list-table:: Stage figures (the flow's constraints, slow corner for setup, both corners for hold)
   :header-rows: 1

   * - Stage
     - ``clk_core`` WNS (ns)
     - ``clk_pon`` WNS (ns)
     - hold ``clk_core`` / ``clk_pon`` (ns)
     - instances
     - utilization
   * - placement
     - +0.365
     - +0.825
     -
     - 22,610
     - 49.5%
   * - scan stitching
     - +0.318
     - +0.627
     -
     - 23,520
     - 50.3%
   * - clock tree
     - +0.490
     - +0.155
     - +0.089 / +0.130
     - 25,289
     - 54.7%
   * - global route
     - +0.207
     - +0.370
     - +0.097 / +0.145
     - 25,402
     - 54.9%
   * - detailed route
     - +0.309
     - +0.541
     - +0.023 / +0.116
     - 25,407
     - 54.9%

The hold figures include the flow's extra margins (0.21 ns of uncertainty at the memory clock pins, 0.15 ns of
framer budget), so the routed +0.023 ns stands for about +0.18 ns against sign-off's constraints. Detailed routing
ended with no router violation. The hold repair after routing found no negative slack and added nothing. The
antenna round after it repaired two nets, and ``check_antennas`` then found none.

Sign-off
--------

The run gave ``SIGNOFF PASS port_scheduler: 28 passed``, with frozen, rebuilt, levels, goals, faults and record
not applicable, and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   slack        setup +0.148 ns (func and capture, slow corner), hold +0.090 ns (fast corner)   pass
   electrical   28 of 28 items                                                                     pass
   antenna      no net over the ratio                                                              pass
   routing      6 of 6 items                                                                       pass
   drc, lvs     0 violations, 12 of 12 items                                                       pass
   ir           0.077% (0.92 mV) at 29.9 mW of workload power                                      pass
   coverage     99.5% of lines, 98.1% of branches                                                  pass
   mutants      28 of 30 (93%) over all modules, 14 of 20 (70%) in control logic                   pass

Two earlier sign-off runs of this pass were stopped or spoiled and are not counted. The first ran on the copy whose
route stage had extracted parasitics before saving: routing failed with 9,938 Min_Area markers and 7 Metal2 spacing
markers, one antenna net stood at a ratio of 200.29, and its DRC was stopped by mistake together with another run.
The second, on ``build/ps_final``, was stopped once its antenna check failed only on a pending row that no longer
had a miss under it.

Own checks
----------

.. code-block:: text

   rules      rule 1: 51 of 287 trunk nets under 90% on Metal4 and Metal5, trunk share 96.3%
              rule 2: 0 of 5,438 cells; rule 3: 0 shapes on 595 reserved tracks
   scan-sim   SCAN PASS, all five chains (DATABASE=build/ps_final/6_final.odb)

Rule 1 stays missed by short trunk nets. A trial on a copy of the second pass's database destroyed the short
nets' wires and routed them on Metal4 and Metal5 only, then routed again the neighbours that their via stacks
struck. It left 3 of 299 trunk nets under 90% (share 98.1%) with no router violation, but it is not in the flow:
a detailed route after extraction in one session stops on DRT-1010, and spacing markers between two trunk nets
did not converge in two further rounds.
