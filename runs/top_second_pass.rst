Top second pass
===============

``upstream_shaper`` was taken from synthesis to GDS with ``make gds LEVEL=upstream_shaper THREADS=6`` on the stage
scripts of commit 37e7792 and signed off with ``signoff run signoff/upstream_shaper.toml -j 6``. The partition's
views (``make views``, one corner a session) and its merged GDS came from the copy in ``build/port_scheduler``,
which is the same netlist, placement and clock tree as the record "Partition third pass" but was routed once more
by the route stage of commit d9915be. That route stage extracted parasitics before saving, which dropped the
router's min-area patches (the partition's own sign-off then found 9,938 Min_Area markers), and its hold repair
added 16 delay cells. Its abstract is byte-identical to the final partition's. The top's sign-off times the
partition by its Liberty views, so only lvs and levels rest on which copy was merged, and both were run again with
the signed-off copy (below).

Changes since the first pass
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - the direct framer ports are FIRM before ``place_pins``, and the floorplan stops if one is off its pin
     - all 152 of ``u_port1`` and ``u_port2`` had stood up to 90 um off their pins, which sent three links round
       the centre region (design review L1)
   * - the partition closes hold on its framer ports itself
     - 155 delay cells had filled the south gap (L2)
   * - each partition scan input passes an AND with ``scan_en``
     - equivalence and ``rtl`` compare the partitions' scan inputs with the RTL's tie-low (L3)
   * - lockup latches clocked by the branch of the partition they feed
     - 393 ps of clock slew from the register tree (L4)
   * - ``test_mode`` free in the flow's constraints
     - the reset bypass missed its 6.43 ns bound by 2.0 ns in the test modes (L5)
   * - chains run through the partitions from east to west
     - the return from ``u_port3`` missed the scan output's functional budget by 0.18 ns (L8)
   * - 0.21 ns of hold uncertainty at the group memories' clock pins in the flow, antenna round and hold repair
       after routing
     - what routing takes from the global routes' hold estimate, and the first pass's 56 antenna nets

.. image:: top-second-pass.png
   :width: 100%

.. list-table:: Stage figures (the flow's constraints, slow corner for setup, both corners for hold)
   :header-rows: 1

   * - Stage
     - ``clk_core`` WNS (ns)
     - ``clk_pon`` WNS (ns)
     - hold ``clk_core`` / ``clk_pon`` (ns)
     - instances
     - utilization
   * - placement
     - +0.502
     - +1.031
     -
     - 7,933
     - 5.0%
   * - scan stitching
     - +0.490
     - 0.000
     -
     - 8,325
     - 5.1%
   * - clock tree
     - 0.000
     - 0.000
     - +0.077 / +0.172
     - 9,256
     - 5.8%
   * - global route
     - 0.000
     - +0.339
     - +0.100 / +0.179
     - 10,066
     - 5.9%
   * - detailed route
     - 0.000
     - +0.156
     - +0.053 / +0.144
     - 10,215
     - 6.0%

A slack of 0.000 is a lockup latch that borrows time from its open phase. Global routing ended without overflow
and detailed routing without a router violation, with 1.83 m of signal wire (Metal2 14%, Metal3 51%, Metal4 5%,
Metal5 28%). The floorplan found all 304 direct framer ports under their pins, and no framer link left its
column: the worst framer path at global route was +0.384 ns. The clock tree put the partition pins at 3.49 ns
(``clk_core``) and 3.51 ns (``clk_pon``) after six branch delays each. The antenna round after routing added 146
diodes and left 18 nets.

Sign-off
--------

``signoff run signoff/upstream_shaper.toml -j 6`` on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - all 57 timing items pass: setup +0.097 ns beyond three lockup latch inputs that borrow 0.12 ns, hold
       +0.092 ns at the fast corner, recovery in ``shift`` and ``capture`` included. The item that failed is the
       first pass's pending row, which nothing falls under any more.
   * - equiv, rtl
     - every comparison passes with the partition scan inputs gated; the failed item is again only the old
       pending row
   * - crossings, gatesim, mutants, coverage, bench, ir, power, routing, grid, placement, sdc, constrained,
       exceptions, corners, parasitics, macros, structure, size, design, lock
     - pass (mutants 28 of 30 and 18 of 20, gatesim 20 of 20 runs)
   * - antenna
     - 18 nets over the ratio, worst 361.45 on Metal2 at ``_07297_/B1``
   * - electrical
     - slew up to 3.02 ns at 12 pins (north-edge partition diodes worst, at most 2.507) and up to 472.8 fF on 16
       outputs (``place4902/X`` worst, at most 300)
   * - clocks
     - 221.68 ps of clock slew at ``gen_link[0].u_port_link.cfg_req_valid_reg/CLK`` and three more pins at the
       typical corner (at most 150); the lockup latches pass
   * - lvs
     - 11 of 12 items; ``inside/port_scheduler`` is open, since the merged partition copy has no passing
       sign-off
   * - drc
     - not judged: the deck run (KLayout, seven decks, four at a time) had not finished after 90 minutes
       when this record was written, and was stopped. No DRC result of the top exists yet.

With the signed-off partition merged instead, ``flow/gds.py`` wrote ``build/top_final/6_final.gds`` from this
pass's routed DEF and the GDS of ``build/ps_final`` (their abstracts are byte-identical), and
``signoff run signoff/upstream_shaper.toml --only lvs,levels -D build=build/top_final -D partition=build/ps_final``
passed every lvs item (12 of 12, the partition taken as checked by its own passing run) and both levels items. Both
checks still fail there only on the pending rows, which stand for the full run above.

Own checks
----------

.. code-block:: text

   rules       rule 1: 80 of 311 trunk nets under 90% on Metal4 and Metal5, trunk share 97.7%; rules 2 and 3: 0
   targets     4 passed: channels 39.84 um, port skew 128 ps (clk_core) and 82 ps (clk_pon), at most 300
   reset-sim   PASS, no control output unknown after reset
   scan-sim    SCAN PASS, all five chains through the top's flops, the latches and the four partitions (1,102 s)
   flat-timing FAIL, sign-off's netlists and parasitics of both levels in one session (111,861 instances)

.. code-block:: text

   mode     corner check          clock       slack_ns  endpoint
   func     slow  setup          clk_core       0.205  u_port3/cfg_rsp_data[13]_reg/D
   func     slow  setup          clk_pon        0.565  u_port3/u_grant_former.u_fifo.rd_binary[2]_reg/D
   func     slow  hold           clk_core       0.029  u_group_shaper.u_bucket_high.u_macro/B_DIN[0]
   func     slow  hold           clk_pon       -0.507  u_frame_timer.sync_seen_reg/D
   func     fast  hold           clk_core      -0.019  shaper_rsp_valid[3]_reg/SCD
   func     fast  hold           clk_pon       -0.263  u_frame_timer.sync_seen_reg/D
   shift    slow  recovery       clk_core       0.462  u_port3/u_bin_lists.b_address[3]_reg/RESET_B

The flat run took the partition from sign-off's run on ``build/ps_final`` and the top from this pass, so it reads
the final partition inside a top that was built on the first copy's views. Setup holds in every mode. The hold
miss at ``u_frame_timer.sync_seen_reg`` comes from ``pon_frame_sync``, whose input delay the flat session counts
from a mean clock arrival of 2.32 ns at the slow corner, while the register sees the clock at 3.11 ns. The top's
own sign-off, which counts the port from the top's registers alone, passes that path. Why the flat mean lies that
early was not found in this pass. The -0.019 ns at ``shaper_rsp_valid[3]_reg/SCD`` is a scan path of the top
that the top's sign-off also passes.
