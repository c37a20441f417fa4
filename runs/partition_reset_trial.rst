Partition reset share trial
===========================

This run tried the partition side of the fix that design review L14 asks for. Flat timing of both levels finds the
test-mode reset bypass 1.94 to 2.01 ns over the top's 6.43 ns bound at ``u_port3``, because the partition's flow
never sees that path: its constraints hold ``test_mode`` at 0, so the reset reaches the flops through a chain of
``sg13g2_buf_1`` built for the functional reset alone. The trial added these lines to
``constraints/port_scheduler.flow.sdc`` of commit 04ce6fe, which were not committed:

.. code-block:: tcl

   unset_case_analysis [get_ports test_mode]
   set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_pon_n}]

``make gds LEVEL=port_scheduler BUILD=build/ps4 THREADS=4`` then ran from synthesis to GDS in about 35 minutes,
and ``signoff run signoff/port_scheduler.toml -D build=build/ps4 --out build/signoff_ps4 -j 6`` judged it.

At global route the bypass from ``rst_core_n`` reached the farthest flop after 2.10 ns, through ``sg13g2_buf_8``,
``sg13g2_buf_4`` and three levels of buffers, 0.60 ns inside the 3.0 ns bound once recovery is taken, against
4.68 ns in the third pass. Setup was +0.214 / +0.225 ns and hold +0.098 / +0.126 ns (``clk_core`` / ``clk_pon``), and detailed routing
ended with no router violation and no antenna net, at +0.340 / +0.378 ns setup and +0.022 ns hold. Rule 1 came to 48
of 280 trunk nets under 90% (96.7%).

Sign-off failed electrical on two inputs of the bin table, whose slew limit is the memory's 0.595 ns:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bin_lists.u_sram.u_macro/B_BM[8] 0.662 ns
         (at most 0.5952), u_bin_lists.u_sram.u_macro/B_DIN[9] 0.6146 ns (at most 0.5952)

The third pass met that limit with the same flow, so the margin at the memory inputs is thin, and the next partition
pass needs slew repair with margin on the global routes, as the top has, together with the reset share. The top's
part of the bound, 3.44 ns to the far partition's pin, needs the same kind of driven trunk before the sum meets
6.43 ns.

.. code-block:: text

   PASS  slack        57 of 57 items passed     (setup +0.237 ns, hold +0.087 ns)
   PASS  drc          3 of 3 items passed, 1983 s
   PASS  lvs, equiv, rtl, gatesim, mutants, ir, crossings and the rest
   FAIL  record       16 of 17 items passed
   SIGNOFF FAIL port_scheduler (not signed off): 27 passed; failed: electrical, record

The record check compares this run with the third pass's figures in ``signoff.csv`` and fails on the excepted
endpoints (12,176 against 12,188), which the set of reset paths changed. The third pass stays the partition of record.
