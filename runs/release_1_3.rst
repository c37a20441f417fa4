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
MX) below its pin ``B_ADDR[2]``, whose net ``net6958`` comes from the hold buffer ``hold6958``. ``check_antennas
-net net6958 -verbose`` on the routed database reads a cumulative ratio of 242.8 on Metal3 at that pin, from a
Metal3 run of 230 times the pin's gate area, and judges it against 56,544, the limit with a diode, since the
driver is on the net. The strict check found no diffusion joined to that Metal3 island, so the driver joins it only
through a higher metal. Neither the global-route repair nor the finish rounds could see such a net. Commit 4e65bb0
puts an ``sg13g2_antennanp`` beside every memory input that logic drives, just outside the memory's halo, after the
ECOs' last buffer, and routes those nets again. Inputs from tie cells and the clock pins get none. The routing of
``net6958`` was not looked at in the layout itself, and release 1.2's miss was not traced on its own layout, which
this machine does not hold.
