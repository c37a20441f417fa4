Top third to fifth passes
=========================

``upstream_shaper`` was taken from synthesis to GDS three times in one sitting, each pass on the scripts of the
commit named below, with ``make gds LEVEL=upstream_shaper BUILD=build/topN THREADS=4``. Every pass read the
partition views of the signed-off partition (record "Partition third pass") and merged its GDS, and every sign-off
ran with ``-D partition=build/ps_final``. Each pass answered a miss of the one before. The fifth pass is the one
that stands.

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - Change
     - Reason
   * - third
     - c382966
     - a buffer at every framer port, in a 30.24 um south gap with the north channel cut to 120.96 um so that the
       outline stays 6,894.72 x 1,149.12 um; slew and load repaired again on the global routes; up to three antenna
       rounds after routing; a buffer for registers far from their clock driver
     - the second pass's misses: 304 ports with no buffer (design review L9), slew and load on the long north
       links (L10), clock slew at four port-link registers (L11), 18 antenna nets (L12)
   * - fourth
     - 1d6d159
     - far registers found from every register's clock pin, flow limits of 240 fF and 2.0 ns, direct framer pins
       inside the die
     - the third pass still had 246.76 ps of clock slew behind a long-wire buffer that the tree builder had added,
       and 2 pins over the kit's slew and load limits; the direct framer pins stood 0.5 um outside the die
   * - fifth
     - e95a628
     - rows end 2.4 um short of every block
     - the fourth pass's DRC found four NW.b1 markers at the group memories' lower corners (L13)

.. image:: top-fifth-pass.png
   :width: 100%

Stage figures of the fifth pass
-------------------------------

The flow's constraints, slow corner for setup, both corners for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk_core`` WNS (ns)
     - ``clk_pon`` WNS (ns)
     - hold ``clk_core`` / ``clk_pon`` (ns)
     - instances
     - utilization
   * - placement
     - +0.109
     - +1.027
     -
     - 8,158
     - 5.1%
   * - scan stitching
     - +0.109
     - +0.307
     -
     - 8,896
     - 5.4%
   * - clock tree
     - 0.000
     - 0.000
     - +0.088 / +0.174
     - 9,824
     - 6.0%
   * - global route
     - 0.000
     - +0.189
     - +0.101 / +0.178
     - 10,819
     - 6.3%
   * - detailed route
     - 0.000
     - +0.077
     - +0.059 / +0.156
     - 10,974
     - 6.4%

A slack of 0.000 is a lockup latch that borrows from its open phase. Global routing ended without overflow (9.90%
of the resources used), and the repair on its routes found 12 slew and 145 load violations against the flow's
tighter limits and inserted 150 buffers. Detailed routing left no router violation. Hold after routing was
-0.002 ns, which the routed-hold repair mended with 9 cells. The antenna rounds after routing took the nets over the
ratio from 68 to 11, 3 and 0. Signal wire is 1.84 m (Metal2 15%, Metal3 51%, Metal4 6%, Metal5 26%). All 304 framer
port buffers stand under their partition pins, and 10 registers got a clock buffer of their own.

Sign-off
--------

``signoff run signoff/upstream_shaper.toml -D build=build/top5 -D partition=build/ps_final -j 8 --record``
(``--out build/signoff_top5``) gave ``SIGNOFF PASS upstream_shaper: 30 passed``, and its figures are in
``signoff.csv``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed        (28 of 30, and 18 of 20 in control logic)
   PASS  drc          3 of 3 items passed, 6646 s
         note: density was not checked
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS upstream_shaper: 30 passed; not applicable: frozen, rebuilt, faults, record

The DRC run took 111 minutes at ``-j 8``, most of it in two of the kit's extra decks at one thread each. Both levels
now have a passing sign-off: the partition's third pass and this top, which merges it.

Every slack item passes: setup with 0 ns at the lockup latch inputs, which borrow, output setup +0.924 ns, hold
+0.058 ns at the fast corner, recovery +0.974 ns in ``shift``. The third pass had failed electrical (2 pins at
2.615 ns against 2.507, 344.5 fF against 300) and clocks (246.76 ps against 150).

The fourth pass's full run (``--out build/signoff_top4``) gave 29 checks passed and one failed, drc:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7108 s
         fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
         at (3467.16, 30.44) in upstream_shaper, (2724.12, 30.44) in upstream_shaper, (4170.90, 30.44) ...
   PASS  levels       1 of 1 items passed
   PASS  lvs          11 of 11 items passed

The four markers lie where the last cell row beside each group memory ended 0.96 um from the memory's lower corner.
The kit's extra decks found nothing; the slowest two took 74 and 100 minutes at one thread each. The run notes that
density was not checked. This is the first complete DRC result of the top.

Own checks
----------

.. code-block:: text

   rules       rule 1: 87 of 315 trunk nets under 90% on Metal4 and Metal5, trunk share 97.5%; rules 2 and 3: 0
   targets     4 passed: channels 39.84 um, port skew 142 ps (clk_core) and 183 ps (clk_pon), at most 300
   scan-sim    SCAN PASS through all five chains (1,391 s; fourth pass 1,299 s)
   flat-timing FAIL in shift and capture, sign-off's netlists and parasitics of both levels

.. code-block:: text

   mode     corner check          clock       slack_ns  endpoint
   func     fast  hold           clk_core       0.058  u_group_shaper.s2_size[4]_reg/SCD
   func     fast  hold           clk_pon        0.133  u_frame_timer.sync_seen_reg/D
   shift    slow  recovery       clk_core      -1.937  u_port3/u_bin_lists.b_address[3]_reg/RESET_B

The flat script now reads the parasitics of the top and of all four partition copies into one set per corner.
Before, each ``read_spef -corner`` replaced the last, so only ``u_port3`` had wires, and the -0.507 ns hold miss of
the second pass at ``u_frame_timer.sync_seen_reg`` was that script fault. It also times the top's port delays from
the top's own registers, as the top's sign-off does. With all wires in, the test-mode reset bypass misses: in
``shift`` and ``capture`` the path from ``rst_core_n`` to the flops of ``u_port3`` takes 8.12 ns (fourth pass)
against the top's 6.43 ns bound, 3.44 ns on the top and 4.68 ns inside the partition, where the reset runs through
its input buffer and a chain of seven ``sg13g2_buf_1``. Each level meets its own 6.43 ns bound, and neither sees the
sum (design review L14, open).

.. code-block:: text

   3.440 ^ u_port3/input7560/X (sg13g2_buf_1)
   4.506 ^ u_port3/_26914_/X (sg13g2_a21o_1)
   5.262 ^ u_port3/place6692/X (sg13g2_buf_1)
   ...
   8.117 ^ u_port3/place6686/X (sg13g2_buf_1)
   8.121 ^ u_port3/u_bin_lists.b_address[3]_reg/RESET_B (sg13g2_sdfrbpq_1)
   6.109   data required time
  -2.012   slack (VIOLATED)


Rule 1 step, after these passes
-------------------------------

``flow/clock_trunks.tcl`` (commit 8d45c6d) routes every trunk net under 90% again on Metal4 and Metal5 alone, then
the nets that this run's markers name on the flow's layers around them. Run on copies of the partition's third pass
and the top's second pass, it took the partition from 51 of 287 short trunk nets to 0 (share 98.3%) and the top from
80 of 311 to 0 (99.4%), with no router or ``check_drc`` marker and setup and hold within 1 ps. At the top the hold
repair and the antenna rounds routed four trunk nets again, so ``flow/route.tcl`` now sources the step after
detailed routing and once more after the antenna rounds, and the rounds go up to five, since three antenna nets were
left after three rounds in that trial. The route stage of commit e23001c, run again on the fifth pass's global routes
(``make route LEVEL=upstream_shaper BUILD=build/top6``), ended with no router violation and no antenna net, hold
+0.053 / +0.155 ns in the flow's estimate, and ``make rules`` found no rule 1 violation (share 99.4% of 315 trunk
nets) and none of rules 2 and 3. The step took 743 s after detailed routing and 250 s after the antenna rounds. No
sign-off has yet run on that database.
