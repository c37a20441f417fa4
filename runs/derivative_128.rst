Derivative at 128 bins
======================

The derivative of release 1.1 was built with ``make BINS=128`` from synthesis: the same RTL as release 1.0 with the
define ``SHP_BINS_PER_CLASS=128``, its own outlines, the release's constraints and settings otherwise, and the
sign-off configurations ``port_scheduler_128`` and ``upstream_shaper_128``. It took six passes in the working build
folder, each started from the stage that a fix changed, and two runs of ``make signoff BINS=128`` from a clean
checkout with an empty build folder. The first, at 5509211 (section "Release run"), failed flat timing on the
script's choice of port reference (section "Flat timing by corner"); the second, at 434b680, passes every check and
signs off release 1.1 (section "Release 1.1 run"). The release was rebuilt beside both from clean checkouts (section
"Release 1.0 rebuilt").

Decision loop at placement
--------------------------

The loop's paths were read on the partition's first placement at commit e010476, at the slow corner with scan
flops, clock gates, 5% OCV and the specification's uncertainty in, and with ideal clocks. Before repair the worst
path of the whole partition was -0.333 ns, 3.9% of the 8.51 ns period, so the loop stays within the 5% that the
requirements allow and the RTL was not changed. The figures after placement repair were read from the placed
database in a session of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst path
     - Cells
     - Before repair
     - After repair
   * - find-first to the dequeue address
     - ``u_decision_loop.occupancy[407]`` to ``u_bin_lists.a_address[0]``
     - 34
     - -0.164 ns
     - +0.240 ns
   * - class choice
     - ``u_decision_loop.occupancy[407]`` to ``clear_class[0]``
     - 31
     - not among the 40 worst (over +0.46 ns)
     - +1.121 ns
   * - bit clear, bin of the cleared bit
     - ``u_decision_loop.occupancy[407]`` to ``clear_bin[5]``
     - 34
     - +0.117 ns
     - +0.539 ns
   * - bit clear, occupancy word
     - ``u_bin_lists.lookup_key[8]`` to ``u_decision_loop.occupancy[280]``
     - 23
     - +0.527 ns
     - +0.487 ns

The 64-bin netlist is the release's, byte for byte, so the release's timing stands as signed off.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass, commit
     - What it reached
     - Misses, and the fix that followed
   * - first, e010476
     - both levels to GDS and sign-off, every own check
     - The bench's ``stop`` run failed at 128 bins at both levels, and with it coverage, mutants and gate-level
       simulation: the chain port's flows collected in slot 30 where the run needs the first 16 (a bench fault,
       fixed in be2d648). The top's sign-off missed setup by 0.069 ns at ``pon3_report_valid`` (L19), clock pin
       slew at the typical corner by 42 ps (L20) and one pin's capacitance by 5.9 fF (L21). The top's scan shift
       failed on chains 0 to 3 (L22), and flat timing read -0.221 ns at ``u_port3``'s report FIFO (L19).
   * - second, ace8dc9 and df97ac2
     - partition sign-off up to its layout decks, top to global route
     - The partition missed setup by 0.313 ns at a find-first path that a run of 24 rebuffer cells had
       lengthened (L23). The run was stopped.
   * - third, ca88768
     - partition sign-off up to its layout decks, top to detailed routing
     - The partition missed setup by 0.009 ns on a decode of weak cells that sign-off's extraction reads 0.59 ns
       slower than the flow's (L24). The run was stopped.
   * - fourth, 3e9b7cb
     - the partition's finish stage again, both sign-off runs, the top from placement
     - see below
   * - fifth, 679220c
     - the top from the clock tree, its sign-off up to the layout decks
     - The top's sign-off missed clock pin slew at the typical corner by 79 ps at
       ``gen_link[3].u_port_link.cfg_req_valid_reg/CLK`` (L20, section "Fifth and sixth passes").
   * - sixth, e63bbd3 (its flow inputs unchanged at 5509211)
     - the top from the clock tree, both sign-off runs and every own check
     - none in sign-off; see below

The stopped runs gave way to the next pass once a sign-off miss was known, since the partition's views, and with
them the top from placement on, change with every partition fix. The fourth pass's partition ran its finish stage
outside make on the third pass's routed database, with make's variables, because the setting that it adds is read
by every stage's stamp and would have run the unchanged stages again.

.. list-table::
   :header-rows: 1

   * - Class
     - First pass
     - Fourth pass
     - Sixth pass and release run
   * - bench, coverage, mutants, gate-level simulation (``stop`` at 128 bins)
     - fail at both levels
     - partition passes
     - pass at both levels
   * - partition setup at sign-off
     - +0.115 ns (second pass -0.313 ns, third pass -0.009 ns)
     - +0.269 ns
     - +0.269 ns
   * - top setup at the framer inputs
     - -0.069 ns
     -
     - passes in sign-off; flow +0.323 ns at ``pon2_grant_ready``
   * - top clock pin slew at typical
     - 191.95 ps
     -
     - passes in sign-off (scratch sign-off of the sixth pass: 119.46 ps)
   * - top capacitance
     - 305.9 fF
     -
     - passes in sign-off
   * - top scan shift
     - chains 0 to 3 fail
     -
     - passes, every chain
   * - flat timing
     - -0.221 ns
     -
     - passes in every mode at both corners (release 1.1 run); the run at 5509211 failed on a script fault

Fourth pass
-----------

The partition's setup ECO resized 86 cells and routed 146 nets again, and the hold repair after it added two delay
cells. The flow then read setup +0.333 ns (``clk_core``) and +0.061 ns (``clk_pon``, framer inputs 0.3 ns inside
their budget) and hold +0.060 ns, with no router violation and no antenna net, 32,312 instances and a clock trunk
share of 98.3%. Sign-off of the partition ran from a clean checkout at 3e9b7cb on these databases, so that no
uncommitted file entered it:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  bench        15 of 15 items passed, 377 s
   PASS  gatesim      22 of 22 items passed, 476 s
   PASS  lvs          12 of 12 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 954 s
   PASS  drc          3 of 3 items passed, 1114 s
   SIGNOFF PASS port_scheduler_128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, partition sign-off
     - Value
   * - setup, hold
     - +0.269 ns, +0.082 ns
   * - static IR drop
     - 0.072% (0.86 mV) at 36.9 mW
   * - cells
     - 28,210 synthesized, 32,312 placed
   * - coverage
     - 99.9% of lines, 98.5% of branches
   * - mutants
     - 27 of 30, 15 of 20 in control logic
   * - ``frame_cycles``, grant latency
     - 4,858 and 13 cycles

``make rules``, ``make floorplan-check`` and ``make scan-sim`` of the partition pass on the same databases: rules 0,
0 and 0 with a trunk share of 98.3%, 38 floorplan items, and the five chains of 1,011 to 1,012 flops (241 on
``clk_pon``) shifted intact.

.. image:: derivative-128-partition.png
   :width: 60%

The top's fourth pass ran from placement on the partition's new views and reached GDS with no router violation, no
antenna net, 11,502 instances and a trunk share of 99.3%, but the flow's final reports keep two misses, so its
sign-off and own checks were not run:

.. code-block:: text

   clock         wns_ns     tns_ns   failing
   clk_core       0.000      0.000         0
   clk_pon       -0.123     -0.123         1
   clk_pon    -0.123      2  pon3_grant_ready -> u_port3/grant_ready

   clock         whs_ns     ths_ns   failing
   clk_core      -0.288     -0.648        15

   eco: worst hold -0.017 ns after detailed routing
   eco: 26 cells added, 52 nets routed again
   eco: 83 nets over their slew or load limit, 83 buffers added, 166 nets routed again

The hold misses follow the slew and load ECO, which ran after the hold ECO and buffered 83 nets, where the
release's top took 2. Its new capacitance rule (L21) read the violators of ``report_check_types``, and on the ECO's
extracted database that report lists 91 pins of 83 nets, up to 0.35 pF, against the flow's blanket 0.24 pF
(``constraints/upstream_shaper.flow.sdc``). None is over nine tenths of its own Liberty limit (a probe of the ECO's
checkpoint, read before the fifth pass). An earlier scratch run of the finish stage, with the design's limit set to
1,000 pF ahead of the report, had still taken 83 nets; the probe on the same checkpoint with the limit raised finds no
violator, so that scratch run's reading is not confirmed. Hold must also be repaired after this ECO.

The framer input misses by 0.123 ns at ``pon3_grant_ready`` while the partition's view gives ``grant_ready``
2.06 ns of setup, as the release's does (2.04 ns). The difference lies in the top's tree. It balances the top's five
``clk_pon`` registers, which give the framer ports their reference, against the latest partition pin plus the
view's insertion delay, with placement estimates, behind a chain of delay buffers on their root. The figures below
are late arrivals on the flow's own extraction of the routed database, the registers' mean against the latest
partition pin. The first version of this record gave 1.19 and 1.53 ns after routing, which compared the registers'
late arrival with the pin's early one in the setup report, and 0.70 and 0.78 ns at the tree.

.. list-table::
   :header-rows: 1

   * - Top
     - register delays
     - aimed at, at the tree
     - ``clk_pon`` registers after the latest partition pin, after routing
     - ``pon3_grant_ready`` after routing
   * - release (rebuild at df97ac2)
     - 18
     - 0.72 ns
     - 0.75 ns
     - +0.245 ns
   * - 128 bins, fourth pass
     - 20
     - 0.78 ns
     - 0.98 ns
     - -0.123 ns

At 128 bins the registers come 0.20 ns later than aimed at, where the release's came 0.04 ns late, and the capture at
the far partition loses more to OCV on its longer clock path (3.53 ns late arrival against 3.29 ns in the release).

Fifth and sixth passes
----------------------

The fifth pass (679220c) built the top's tree with its clock wires estimated on Metal5 (``clock_wire_layer``): 16
register delays in place of 20, and the ``clk_pon`` registers 0.514 ns after the latest partition pin after routing,
against 0.776 ns aimed at. The load rule of the finish ECO compared each cell's output with nine tenths of its own
slow Liberty limit and took no net (36 pins over 0.27 pF). Its scratch sign-off, up to the layout decks, missed clock
pin slew at the typical corner with 229.32 ps at ``gen_link[3].u_port_link.cfg_req_valid_reg/CLK``: one far-register
``sg13g2_buf_4`` served two registers 1 mm apart (L20).

The sixth pass (e63bbd3) split each group of far or near registers into clusters of at most 125 um
(``register_cluster_span``): 16 far buffers. Its flow, rebuilt with the same databases at 5509211 and again in the
release run below, reads:

.. code-block:: text

   clock         wns_ns     tns_ns   failing
   clk_core       0.000      0.000         0
   clk_pon       -0.038     -0.038         1
   clock         whs_ns     ths_ns   failing
   clk_core       0.101      0.000         0
   clk_pon        0.114      0.000         0
   instances 11297
   eco: worst hold -0.024 ns after detailed routing
   eco: 32 cells added, 64 nets routed again
   eco: 34 pins over 0.27 pF, 0 over 0.9 of their own limit
   eco: 1 nets over their slew or load limit, 1 buffers added, 2 nets routed again
   eco: worst setup -0.055 ns and hold 0.045 ns after the slew and load buffers
   eco: 1 cells added for hold after the slew and load buffers, 2 nets routed again

``clk_core`` reads 0.000 at the scan lockup latches, which borrow time, as in the release. The one ``clk_pon`` miss
is the flow's own 2.6 ns bound from ``rst_pon_n`` to ``u_port3/rst_pon_n`` (2.28 ns from port to pin and 0.39 ns
through the view's arc), which the flow sets 0.6 ns under the top's 3.2 ns share; the share and sign-off's 6.43 ns
bound are met. The same path read -0.488 ns at placement and -0.576 ns at global route. The framer inputs read
+0.323 ns at ``pon2_grant_ready``, the worst of them.

Release run
-----------

``make signoff BINS=128 THREADS=6 SIGNOFF_THREADS=8`` ran from a clean checkout at 5509211 with an empty build
folder. It took 131.8 minutes and exited 2: both sign-off runs pass and every own check passes except flat timing.
Every stage's database is the sixth pass's, and the figures written to ``runs/signoff.csv`` are those of an earlier
sign-off of the same databases at 5509211.

.. code-block:: text

   SIGNOFF PASS port_scheduler_128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.26915 hold_slack_ns=0.082411 power_mw=36.872 ...
   SIGNOFF PASS upstream_shaper_128: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... setup_slack_ns=0 hold_slack_ns=0.030661 power_mw=163.81 die_area_um2=8.9996e+06 ...
   rules: PASS, violations 0 0 0, trunk share 98.3%          (port_scheduler)
   rules: PASS, violations 0 0 0, trunk share 99.6%          (upstream_shaper)
   check_floorplan port_scheduler: 38 passed, 0 failed, 0 not checked
   check_floorplan upstream_shaper: 63 passed, 0 failed, 0 not checked
   scan_shift: PASS                                           (both levels; the top's took 1,186 s)
   targets upstream_shaper: 4 passed, 0 failed           (port skew 265 ps clk_core, 177 ps clk_pon)
   ANTENNA PASS 20 markers, 0 misses, 20 within the 220 allowance, worst ratio 202.3 (Ant.b_Metal3)
   reset_sim: PASS
   func     fast  hold           clk_pon       -0.154  u_frame_timer.sync_seen_reg/D
   flat_timing: 3 checks with negative slack
   flat_timing: FAIL

Flat timing misses hold at the fast corner by 0.154 ns at ``u_frame_timer.sync_seen_reg/D`` in each of the three
modes, where the release reads +0.131 ns. It reads the top's mode constraints with the port delays referred to the
top's own registers, and chose the top's lockup latch ``scan_lockup_4_u_port1/GATE_N`` as the ``clk_pon`` reference
where the release chose ``u_reset_pon.third_reg/CLK``. The path itself was not read: its cause is not yet traced, and
the miss stands in ``tb/pending``. The top's sign-off passes hold at the same endpoints (+0.031 ns worst). The top's
setup in flat timing is +2.284 ns (``clk_core``), its worst recovery +0.856 ns (``shift`` and ``capture``).

The top's hand-off views were built with ``make handoff BINS=128`` on the sixth pass's databases in an earlier build
folder: the read-back checks passed with 32 items for the partition and 37 for the top. The same command on the
release 1.1 run's databases at 434b680 took 21 minutes and passed the same 32 and 37 items.

.. image:: derivative-128-top.png
   :width: 100%

Flat timing by corner
---------------------

Flat timing read both corners in one ``sta`` session. There ``at_mean_arrival`` picks, for each clock, the one
register whose larger offset from the mean of either corner is least, while sign-off's timing runs one session for
each mode and corner and picks at each corner alone. In the derivative the two-corner pick for ``clk_pon`` was the
top's lockup latch ``scan_lockup_4_u_port1/GATE_N``, which sign-off uses only at the slow corner. At the fast corner
sign-off refers the framer ports to ``u_frame_timer.sync_seen_reg/CLK``, so every fast ``clk_pon`` port delay of
flat timing started 0.249 ns earlier than sign-off's (the difference of the two fast hold figures), and the hold of ``pon_frame_sync`` into ``sync_seen_reg/D`` read
-0.154 ns. In the release both picks are ``u_reset_pon.third_reg/CLK``, which is why it passed there.

Commit 434b680 runs flat timing in one session for each mode and corner, with setup, hold, recovery and removal
read at both corners. Its references were read from the sessions' logs and from sign-off's ``effective.sdc`` of
the same databases:

.. list-table::
   :header-rows: 1

   * - ``clk_pon`` reference
     - slow corner
     - fast corner
   * - top sign-off
     - ``scan_lockup_4_u_port1/GATE_N``
     - ``u_frame_timer.sync_seen_reg/CLK``
   * - flat timing, one session for both corners
     - ``scan_lockup_4_u_port1/GATE_N``
     - ``scan_lockup_4_u_port1/GATE_N``
   * - flat timing, one session a corner
     - ``scan_lockup_4_u_port1/GATE_N``
     - ``u_frame_timer.sync_seen_reg/CLK``

For ``clk_core`` the fast session picks ``u_group_shaper.s3_product_carry[6]_reg/CLK`` where sign-off picks
``u_group_shaper.s2_low[8]_reg/CLK``. Flat timing links the partitions' trees in place of their Liberty pins, which
may move the top's latencies by a few picoseconds; this was not traced. ``u_frame_timer.sync_seen_reg/D`` now reads +0.095 ns at the fast corner and +0.003 ns at the slow one. The 1,183 drivers that each
session reports as unannotated have no net: 991 outputs of the trees' dummy loads (``clkload*``) and 192 unused
memory data outputs.

Release 1.1 run
---------------

``make signoff BINS=128 THREADS=6 SIGNOFF_THREADS=8`` ran from a clean checkout at 434b680 with an empty build folder,
beside release 1.0's own run below. It took 271 minutes, slowed by the other run and by mutant checks beside it,
and exited 0. The flow's reports are the sixth pass's again, and the sign-off figures equal those of the run at 5509211.

.. code-block:: text

   SIGNOFF PASS port_scheduler_128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.26915 hold_slack_ns=0.082411 power_mw=36.872 ...
   SIGNOFF PASS upstream_shaper_128: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... setup_slack_ns=0 hold_slack_ns=0.030661 power_mw=163.81 die_area_um2=8.9996e+06 ...
   rules: PASS, violations 0 0 0, trunk share 98.3%          (port_scheduler)
   rules: PASS, violations 0 0 0, trunk share 99.6%          (upstream_shaper)
   check_floorplan port_scheduler: 38 passed, 0 failed, 0 not checked
   check_floorplan upstream_shaper: 63 passed, 0 failed, 0 not checked
   scan_shift: PASS                                           (both levels; the top's took 2,490 s)
   targets upstream_shaper: 4 passed, 0 failed           (port skew 265 ps clk_core, 177 ps clk_pon)
   ANTENNA PASS 20 markers, 0 misses, 20 within the 220 allowance, worst ratio 202.3 (Ant.b_Metal3)
   reset_sim: PASS
   flat_timing: PASS

Flat timing passes in every mode at both corners (``make flat-timing BINS=128``):

.. code-block:: text

   mode     corner check          clock       slack_ns  endpoint
   func     slow  setup          clk_core       2.284  u_port0/u_flow_pipeline.sram_address[8]_reg/D
   capture  slow  hold           clk_pon        0.003  u_frame_timer.sync_seen_reg/D
   capture  fast  hold           clk_core       0.090  u_group_shaper.s0_group[7]_reg/D
   capture  fast  hold           clk_pon        0.095  u_frame_timer.sync_seen_reg/D
   func     fast  removal        clk_core       0.292  u_group_shaper.b_enable_low_reg/RESET_B
   capture  slow  recovery       clk_core       0.856  u_group_shaper.refresh_tat[17]_reg/RESET_B

The lines are the worst of each kind over the three modes; the hold figures are the same in every mode, and the
recovery figure in ``shift`` and ``capture``. Sign-off's mutant check in this run caught 28 of 30 and 16 of 20 in
the partition and 27 of 30 and 17 of 20 at the top. Coverage read 99.5% of lines and 97.9% of branches in the
partition, 99.4% and 97.8% at the top.

Open
----

- The top's flow misses its own 2.6 ns reset bound to ``u_port3/rst_pon_n`` by 0.038 ns; the top's 3.2 ns share and
  sign-off's bound are met.
- Flat timing holds ``u_frame_timer.sync_seen_reg/D`` by only +0.003 ns at the slow corner, where the top's sign-off
  reads at least +0.031 ns. The difference of the partitions' trees linked in place of their Liberty pins was not
  traced further.
- At 128 bins the bench's runs take 45 to 57 seconds together, over the 40 that sign-off advises, and the two holds
  of f308d17 add 52,080 cycles to ``stop``.
- Mutant survivors, within the goals. Of the release 1.1 run's draw, partition 4, 14, 93, 95, 108 and 109 and top 12,
  16, 24, 91, 93 and 108 survived. Commit f308d17 catches top 24 and 91, real faults of the find-first over a wrapped
  window that need a pointer held for 34,000 to 64,000 cycles. For the other ten the RTL was read and no short case
  from the specification was found. The lost resets of partition 95 and 108 and top 93 copy registers that the
  reset clears, and the reset is applied on clock edges, so each is cleared within the reset. Partition 14 and top 16
  (read enable held during a write of the next table) change the memory's output only in phases where nothing
  reads it. Partition 4 shifts the wheel number by one, which is only a relative index into four free entries.
  Partition 93 and top 108 load a register in phases where no reader uses it; top 108 could differ only when a frame
  starts on the edge between phases 0 and 1 during a same-flow dequeue, which the bench's model cannot judge. Partition
  109 concerns forwarding entry 6, which never becomes valid, since at most five entries are valid at an allocation.
  Top 12 (``long_frame`` not reset) changes which of the two frame lengths comes first after reset, which the
  specification leaves open ("Interface", section "Frames").
- A whole ``make signoff`` of f308d17 has not been run. Its bench passes at both levels of both settings, its
  gate-level runs on the netlists of both release runs at 434b680 (22 of 22 items at each of the four levels), and
  its coverage and mutant checks at both 128-bin levels (``signoff run --only``): partition 28 of 30 and 16 of 20,
  top 28 of 30 and 18 of 20, coverage 99.7% and 98.2% in the partition and 99.5% and 97.9% at the top.
- The locked limits of the derivative hold no outline goal; the derived outline stays a goal in each configuration's
  own part.
- The derivative's RTL freeze is declared in its configurations for the RTL as it stands since e010476.

Release 1.0 rebuilt
-------------------

Release 1.0 was rebuilt with ``make signoff THREADS=6 SIGNOFF_THREADS=8`` from a clean checkout at df97ac2, with an
empty build folder, beside the derivative's passes. It took 106.6 minutes and exited 0. The partition gave
``SIGNOFF PASS port_scheduler`` with 29 checks and the top ``SIGNOFF PASS upstream_shaper`` with 30, with the
figures of the release's own record (partition setup +0.165 ns, hold +0.096 ns, IR drop 0.071%; top hold
+0.034 ns, IR drop 0.064% at 131.4 mW), and every own check passed (rules 0, 0 and 0 at 98.3% and 99.3%, floorplan
38 and 62 items, the scan shift at both levels, targets 4 of 4, the strict antenna check at a worst ratio of 203.1,
the reset simulation and flat timing). Its ``6_final.odb`` is the release rebuild's byte for byte at both levels,
and its GDS differs only in the dates of the library and structure records. Later commits changed the global-route
and finish stages and the bench, and this run predates them.

Release 1.0 was built twice more the same way, each from a clean checkout with an empty build folder: at 679220c
in 122 minutes, and at 5509211, beside the derivative's release run, in 101.6 minutes. Both exited 0 with
``SIGNOFF PASS port_scheduler`` (29 checks) and ``SIGNOFF PASS upstream_shaper`` (30), the figures above (partition
setup +0.16457 ns, hold +0.095911 ns, 28.843 mW), and every own check passing: rules 0, 0 and 0 at 98.3% and
99.3%, the scan shift at both levels, targets 4 of 4 (port skew 75 and 83 ps), the reset simulation and flat timing
(fast hold at ``u_frame_timer.sync_seen_reg/D`` +0.131 ns). At 679220c both routed databases equalled the df97ac2
rebuild's byte for byte; at 5509211 they were not compared.

At 434b680, with flat timing in one session a corner, release 1.0 was built once more from a clean checkout with an
empty build folder, beside the release 1.1 run. It took 225 minutes under that load and exited 0, with the same
verdicts and figures. Flat timing picks ``u_reset_pon.third_reg/CLK`` for ``clk_pon`` at both corners, as before,
and reads hold +0.034 ns (``clk_core``) and +0.131 ns (``clk_pon``) at the fast corner and recovery +0.890 ns.
