Release 1.3
===========

Release 1.3 is release 1.2 with three layout faults mended and the bench extended, built at both settings, 64 bins
a class (the release) and 128 (the derivative). The RTL changes once, in the flow pipeline's dequeue, which is equal
to release 1.2's register for register and meets the placed slack target again (design review L28). The release
partition's finish stage now sizes the cells of near paths after routing, as the derivative's did (L29), and the top
puts a diode beside each memory input that logic drives (L30). The bench's ``bucket_window`` part of
``bucket_room`` reaches the clamp fault P4, and ``config`` checks the order of the frame lengths after a core reset.
Every layout of this record was built on one machine from clean checkouts with empty build folders, with
``THREADS=6 SIGNOFF_THREADS=8`` and two settings side by side.

Placed slack
------------

In release 1.2 the merge of the written word into the read word selected all 64 bits of the dequeue's flow word,
so the select of ``u_flow_pipeline.dequeue_merge_reg`` reached the time compares of the due test through three
buffers, 1.86 ns into the cycle, and the path to ``entry_size`` ended 0.557 ns short before repair at 64 bins.
Commit 2f165da runs the due test, the raise and the size compare on the read word and on the written word side by
side, and the merge selects the results. Yosys ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct`` prove
the new flow pipeline equal to the old one at every register (1,934 cells), and the same proof fails with 32
unproven cells when the merge select is taken without its configuration term.

.. list-table::
   :header-rows: 1

   * - Worst register path before setup repair (``5_place_unrepaired``)
     - 64 bins
     - 128 bins
   * - release 1.2 (run record "Release 1.2")
     - -0.557 ns, ``u_flow_pipeline.dequeue_merge_reg`` to ``entry_size``
     - -0.942 ns, the same path
   * - 2f165da
     - -0.140 ns (1.6% of the period), ``now[0]`` to ``u_flow_pipeline.requeue_held_tat[16]``
     - +0.157 ns, ``phase[1]`` to ``size_limit[3]``

The flow's summary line of that report also counts the reset bound of the flow constraints (3.0 ns from the reset
ports, less the flow's margin), which is a path delay and is met only once repair has buffered the reset nets: at
128 bins it reads -1.909 ns at 690 endpoints such as ``u_flow_pipeline.dequeue_flow_q[0]_reg/RESET_B`` before repair
and is met after it. The placed slack target is judged on the clock paths.

Partition setup after routing
-----------------------------

The 64-bin partition of 2f165da failed sign-off's setup by 0.040 ns at four endpoints, from
``u_flow_pipeline.captured[47]`` to ``entry_size[20]``, where the flow's extraction read +0.215 ns:

::

    fail setup/func/slow_1p08V_125C: -0.03979 ns (at least 0), u_flow_pipeline.captured[47]_reg/Q to
      u_flow_pipeline.entry_size[20]_reg/D; 4 of 7297 endpoints miss, by 0.1164 ns in all

The capture flop (``sg13g2_sdfrbpq_1``) drives 152 fF in 1.00 ns, and a ``sg13g2_nor4_1`` drives 31.5 fF in
0.98 ns, the kind of path on which L24 had found the derivative's gap of 0.59 ns. Commit 7996dbc moves the
derivative's setting into the partition's own settings, so both settings size the cells of every path within 0.7 ns
of zero after routing. On the layout of 7996dbc the finish stage resized 38 cells and added two hold buffers
(``eco: worst setup 0.706 ns and hold -0.051 ns after sizing``), and sign-off passed with setup +0.305 ns. The
128-bin partition of 2f165da, with the same setting, passed with +0.314 ns.

Memory input antennas
---------------------

The 64-bin top of 2f165da passed the strict antenna check (worst 200.5, inside the partition), and the 128-bin top
of the same commit failed it, as release 1.2's 64-bin top had:

::

    Ant.b_Metal3          200       16       14      269.2
    worst ratio 269.2 (Ant.b_Metal3) at gate (4019.93,113.1;4020.06,113.66) in cell upstream_shaper
    ANTENNA FAIL 82 markers, 10 misses, 72 within the 220 allowance, worst ratio 269.2 (Ant.b_Metal3)

The two gate shapes of the marker lie inside ``u_group_shaper.u_bucket_low`` (``RM_IHPSG13_2P_256x32_c2_bm_bist``,
MX) under the x span of its pin ``B_ADDR[2]``, taken by that position as the marker's net. The pin's net ``net6958`` comes from the hold buffer ``hold6958``. ``check_antennas
-net net6958 -verbose`` on the routed database reads a cumulative ratio of 242.8 on Metal3 at that pin, from a
Metal3 run of 230 times the pin's gate area, and judges it against a required ratio of 56,544, which is that of a
net with a diode. The strict check found no diffusion joined to that Metal3 island, so the driver joins it only
through a higher metal. Neither the global-route repair nor the finish rounds could see such a net. Commit 4e65bb0
puts an ``sg13g2_antennanp`` beside every memory input that logic drives, just outside the memory's halo, after the
ECOs' last buffer, and routes those nets again. Inputs from tie cells and the clock pins get none. The routing of
``net6958`` was not looked at in the layout itself, and release 1.2's miss was not traced on its own layout, which
this machine does not hold.

Release 1.3 runs
----------------

Commits 2f165da, 7996dbc and 4e65bb0 were laid out in two checkouts, first cloned at 7996dbc (64 bins) and f67fd9f
(128 bins) and brought to 5ee3eab with ``git pull`` between runs, so that each stage ran again only where its
inputs' content had changed. At 64 bins the partition was laid out at 7996dbc and its finish stage ran again at
4e65bb0, and the top was laid out at 4e65bb0 from placement on. The release run is ``make signoff THREADS=6
SIGNOFF_THREADS=8`` at 5ee3eab, which kept every layout stage. At 128 bins the partition was laid out at f67fd9f and
the top at 4e65bb0. The finish script of 4e65bb0 differs from that of f67fd9f only in the top's diode step, which
the partition skips, so ``make signoff BINS=128`` would have run the partition's finish stage again, and every later stage
where its result differed. The steps of the ``signoff`` target after the layout (both sign-off runs with ``--record``, the rules, the
floorplan checks, the scan shift, the targets, the strict antenna check, the reset simulation and flat timing) were
therefore run one by one at 5ee3eab with ``BINS=128``. ``make -j2 handoff`` and ``make -j2 handoff BINS=128`` then
built the hand-off views.

.. image:: release-1-3-top.png

.. list-table::
   :header-rows: 1

   * - Check
     - 64 bins
     - 128 bins
   * - partition sign-off
     - ``SIGNOFF PASS port_scheduler``, 29 checks; setup +0.305 ns, hold +0.065 ns, 29.5 mW, IR drop 0.071%
     - ``SIGNOFF PASS port_scheduler_128``, 29 checks; setup +0.314 ns, hold +0.082 ns, 37.1 mW, IR drop 0.073%
   * - top sign-off
     - ``SIGNOFF PASS upstream_shaper``, 30 checks; setup +0.220 ns, hold +0.097 ns, 134.0 mW, IR drop 0.062%;
       mutants 29 of 30 and 18 of 20
     - ``SIGNOFF PASS upstream_shaper_128``, 30 checks; setup +0.407 ns, hold +0.108 ns, 164.8 mW, IR drop
       0.075%; mutants 29 of 30 and 19 of 20
   * - rules
     - 0 0 0 at both levels, trunk share 98.2% and 99.4%
     - 0 0 0 at both levels, 98.5% and 99.6%
   * - floorplan check
     - 38 and 62 items pass
     - 38 and 63 items pass
   * - scan shift
     - passes at both levels
     - passes at both levels
   * - targets
     - 4 of 4, channels 39.84 um, port skew 106 ps and 111 ps
     - 4 of 4, channels 39.84 um, port skew 154 ps and 149 ps
   * - strict antenna
     - passes, 22 markers all within the allowance, worst 200.5 (inside the partition); 104 memory diodes
     - passes, 72 markers all within the allowance, worst 219.3; 104 memory diodes
   * - reset simulation, flat timing
     - both pass; flat timing worst setup +0.061 ns (``clk_pon``, ``u_port3/u_report_intake.u_fifo.g_entry[5]``
       clock gate), hold +0.075 ns, recovery +0.535 ns; ``make signoff`` exits 0
     - both pass; flat timing worst setup +0.276 ns (``clk_pon``, a clock gate in ``u_port2``), hold +0.090 ns,
       recovery +0.825 ns; the steps ran one by one, all passing
   * - hand-off read-back
     - 32 and 37 items pass
     - 32 and 37 items pass

The flow's routed timing of the tops read +0.787 ns (``clk_core``) and +0.205 ns (``clk_pon``) at 64 bins and
+0.816 and +0.391 ns at 128 bins, with hold +0.100 and +0.102 ns, no router violation and no antenna net. The
bench's figures are unchanged: ``workload`` 4,858 cycles and ``latency`` 13 at both settings. The survivors of the
mutant draws are read in "Testbench", section "Surviving mutants". At the top, mutant 13 (``long_frame`` not reset)
is now caught by the frame-length check of ``config``, which the clamp case of P4 joins in ``bucket_window``.
CI (``.ci/run`` on a clean clone of 5ee3eab with an empty home) passed 12 of 12 steps in 1,118 s.

Open
----

- The specification's bound on a service pointer's lag (one turn of the bins and a slot) does not hold for a port
  that is stopped for longer than a turn with flows in its bins, as the P4 case of ``bucket_window`` does. By
  reasoning, not by a run, the RTL stays correct until the lag reaches 2\ :sup:`18` cycles; beyond that the slot
  count wraps and a due flow could be served up to a turn late.
- The frame-length check catches top mutant 13 only when the mutated register starts at 1, as it did in the run that
  recorded it; ``config`` makes no second core reset.
- The bench's runs take 42 to 90 seconds in sign-off, over the 40 that it advises.
- The top's flow reset bound to ``u_port3/rst_pon_n`` is still missed at placement before repair (-0.746 and
  -0.453 ns) and met after it, and sign-off's bound is met.
- Release 1.2's strict antenna miss was not traced on its own layout. The routing of ``net6958`` on the 128-bin top
  of 2f165da was read only through ``check_antennas`` and the strict check's markers.
