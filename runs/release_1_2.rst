Release 1.2
===========

Release 1.2 carries the mends of design review rows P1 to P6 and is built at both settings, 64 bins a class (the
release) and 128 (the derivative). Three faults of the flow-bucket compares (P1 to P3) and the clamp of a deadline
against its class's service pointer (P4) had one cause: bucket times are kept modulo 2\ :sup:`18`, and the RTL took
the sign of differences that can exceed 2\ :sup:`17`. A deferred candidate held the frame's room so that other
groups' flows lost their turns (P6), and the scan lockup latches took the clock of the partition that they feed
(P5). The two layouts of the mended RTL before the release runs failed sign-off on four electrical and clock items,
each mended in the flow (L26, L27 and section "Layouts at 14397c9"). The release runs are two runs of ``make
signoff`` at commit e3988b7 (section "Release 1.2 runs").

Bucket compares
---------------

Every flow time that the RTL compares lies within 131,070 cycles of ``now``, but two of them can lie 196,605 cycles
apart ("Specification", section "Bucket times"). The raise to ``now - tau``, the due tests of the bypass and of the
dequeue, and the defer requeue each took the sign of one difference in 18 bits. Commit 5e83726 compares two times
by their sides of ``now`` first and by their difference only on the same side, which is at most 131,070. The
bins' clamp takes a deadline at or after ``now`` as never before the pointer, since no pointer is ahead of
``now``. The bench's ``bucket_window`` run was written for the three cases at the ports. It fails on the RTL of
2035f8f and passes on that of 14397c9 at both settings (``scripts/long_bench.sh +test=bucket_window``):

.. list-table::
   :header-rows: 1

   * - Case
     - 2035f8f, 64 bins
     - 14397c9, 64 bins
     - 14397c9, 128 bins
   * - port 0, ``tau`` 65,535, grants of 20 quanta at 1,000 cycles each
     - 11 grants within 10,732 cycles, debit leading elapsed time by 189,268 cycles
     - 7 grants in 50,547 cycles, the last three about 20,000 apart, lead at most 69,453 (limit 131,582)
     - lead at most 68,949
   * - ports 1 and 2, idle reports at ``tau`` 65,535 and 65,515
     - not granted within 400 cycles, or after 105 cycles
     - granted at 13 and 12 cycles
     - 13 and 13 cycles
   * - port 3, defer delay 20,428
     - 1,125 defers in 22,514 cycles
     - 2 defers
     - 2 defers

At 128 bins the RTL of 2035f8f fails the same checks with the same counts. P4 is not reached by any run, since it
needs a pointer a whole turn of the bins behind while a flow of its class is given a deadline 64,512 cycles ahead.

Frame room
----------

A candidate commits its size at the flow-word read (D6) and returns the room at its verdict (D14). In the bench's
``room`` run, 64 flows of a group whose bucket is spent take the whole room in turn, so only every other decision
finds room. Commit 5e83726 put a flow left with no room back at the head of its bin. That did not end the
starvation: the weighted rotation counted the decision without room, and the class whose turn followed a
room-taking candidate lost every turn. Port 0 still left two group B flows ungranted after 17,496 cycles, with
flow 111 at the head of class 3's bin 13 dequeued and put back every 32 cycles. Commit 14397c9 removes the head
insert. A decision whose dequeue follows a candidate that has just committed the last room takes no flow, returns
its FIFO credit and is not counted in the rotation.

.. list-table::
   :header-rows: 1

   * - ``room``, worst first-grant wait of a group B flow
     - 64 bins
     - 128 bins
   * - 2035f8f
     - 16,908 cycles, two flows never granted
     - 17,106 cycles, one flow never granted
   * - 5e83726 (head insert)
     - 17,896 cycles, two flows never granted on port 0
     - not run
   * - 14397c9
     - 1,655 cycles, within each flow's bound
     - 1,640 cycles

The bound is 64 cycles for each flow queued ahead in its class, plus 64 and 300 cycles ("Testbench", section
"Runs"). The skipped decision costs no throughput where the frame fills: ``workload`` gives 4,858 cycles and
``latency`` 13 cycles on both settings, as before.

Scan lockup latches
-------------------

The stitch placed each latch at the next partition's scan input, and the clock tree moved it onto that
partition's branch. Commit ab68817 places it beside the leaving partition's scan output and keeps it on that
partition's branch. The floorplan check asks for both, and the self-test's damaged top moves chain 1's latch out of
``u_port3`` to ``u_port2``'s scan input to see it fail. On the first layout the latches stood 22.3 to 28.0 um from
their pins after legalization, so the check's first bound of 20 um failed three chains, and a410660 set it to
50 um. The scan shift at the top passed on every layout of this record. Each latch then drives the run of about
1.2 mm to the next partition, which needed the load ECO of L27.

Layouts at ab68817 and 14397c9
------------------------------

Both settings were laid out with ``make signoff`` at ab68817 and again at 14397c9, each from a clean checkout with
an empty build folder, with ``THREADS=6 SIGNOFF_THREADS=8`` and both settings side by side.

.. list-table::
   :header-rows: 1

   * - Level
     - ab68817
     - 14397c9
   * - ``port_scheduler``
     - electrical: ``_35018_/Y`` (``sg13g2_nor4_1``, 330 um from its load) at 2.557 ns against 2.507 ns, 2.298 ns
       in the flow (L26); setup +0.233 ns, hold +0.059 ns
     - ``SIGNOFF PASS``, 29 checks, setup +0.004 ns, hold +0.055 ns
   * - ``upstream_shaper``
     - electrical: ``scan_lockup_1_u_port3/Q`` at 341.2 fF and ``scan_lockup_4_u_port3/Q`` at 335.6 fF against
       300 fF (L27); setup +0.464 ns, hold +0.105 ns; scan shift, rules, targets, reset simulation and flat
       timing pass; strict antenna check fails with 10 markers over 220 (worst 222.7, ``Ant.b_Metal3`` in the
       partition)
     - electrical: ``cfg_req_data[47]_reg/Q`` at 303.3 fF against 300 fF; clocks: 185.59 ps at
       ``gen_link[0].u_port_link.slot_strobe_reg/CLK`` at the typical corner against 150 ps, on a far-register
       buffer serving two registers 814 um apart; strict antenna check passes, worst 218.7
   * - ``port_scheduler_128``
     - ``SIGNOFF PASS``, 29 checks, setup +0.152 ns, hold +0.067 ns
     - ``SIGNOFF PASS``, 29 checks, setup +0.224 ns, hold +0.056 ns
   * - ``upstream_shaper_128``
     - 27 checks passed before the run was stopped, DRC not finished
     - 27 checks passed before the run was stopped, DRC not finished

Commit 2559a1b lets the slew ECO list slews from four fifths of the kit's limit and gives the release top the
derivative's load ECO, and e3988b7 gives the release top the derivative's far-register clusters and takes the load
ECO from 0.85 of a cell's own limit at both settings. The strict antenna miss at ab68817 lay inside the partition's
layout of that commit and was not traced. The partition's layout at 14397c9 and e3988b7 is a new one and passes.

Release 1.2 runs
----------------

The runs at e3988b7 were started in the checkouts of the runs at 14397c9 (``git pull``), so the partitions'
stages were kept: synthesis ran again on the changed design files and gave the same netlist, and every later stage
found its inputs' content unchanged. The tops were laid out again from synthesis with the new settings, reached
GDS with no router violation and no antenna net, and the flow's routed timing read +0.654 ns (``clk_core``) and
+0.487 ns (``clk_pon``) at 64 bins, +0.999 and +0.342 ns at 128. Sign-off then failed every level on its design
check: the bench list held 13 runs, where sign-off takes at most 12. Commit 65f39d1 joins ``bucket_window`` and
``room`` into one run, ``bucket_room``, and the release runs are ``make signoff`` and ``make signoff BINS=128`` at
65f39d1 in the same checkouts, with ``THREADS=6 SIGNOFF_THREADS=8``. Every layout stage was kept, so the
partitions' layouts are those of 14397c9 and the tops' those of e3988b7.

.. image:: release-1-2-top.png

.. list-table::
   :header-rows: 1

   * - Check
     - 64 bins
     - 128 bins
   * - partition sign-off
     - ``SIGNOFF PASS port_scheduler``, 29 checks; setup +0.004 ns, hold +0.055 ns, 29.5 mW
     - ``SIGNOFF PASS port_scheduler_128``, 29 checks; setup +0.224 ns, hold +0.056 ns, 37.0 mW
   * - top sign-off
     - ``SIGNOFF PASS upstream_shaper``, 30 checks; setup +0.497 ns, hold +0.107 ns, 134.1 mW; mutants 28 of 30 and 19 of 20
     - ``SIGNOFF PASS upstream_shaper_128``, 30 checks; setup +0.426 ns, hold +0.090 ns, 164.2 mW; mutants 28 of 30 and 18 of 20
   * - rules
     - 0 0 0 at both levels, trunk share 98.1% and 99.4%
     - 0 0 0 at both levels, 98.5% and 99.3%
   * - floorplan check
     - 38 and 62 items pass
     - 38 and 63 items pass
   * - scan shift
     - passes at both levels (top 834 s)
     - passes at both levels (top 1,066 s)
   * - targets
     - 4 of 4, channels 39.84 um, port skew 186 ps and 186 ps
     - 4 of 4, channels 39.84 um, port skew 248 ps and 121 ps
   * - strict antenna, reset simulation, flat timing
     - strict antenna fails: 10 markers over the 220 allowance, worst 251.0 (``Ant.b_Metal4``) at an input of ``u_group_shaper.u_bucket_low``, where the layout at 14397c9 passed with 218.7; reset simulation and flat timing pass (worst hold +0.069 ns); ``make signoff`` exits 2 on the antenna check alone, after 65 minutes
     - strict antenna passes, worst 202.1; reset simulation and flat timing pass (worst hold +0.089 ns, recovery +1.092 ns); ``make signoff BINS=128`` exits 0 after 71 minutes

The partition's mutant draw left 2 of 30 and 5 of 20 (control) alive at 64 bins and 2 of 30 and 3 of 20 at 128
bins, with mutant 1 (``phase == 2'd1`` stuck at 1 in the verdict's flow register) set aside by sign-off at both.
The survivors at 64 bins are 5 (``slot_strobe`` stuck at 0 in the wheel), 14 (the next table's read enable held
during a write), 92 (``slot_hits`` loaded in every phase), 95 (``dequeue_compute`` not reset), 107
(``dequeue_read`` not reset), 108 (a forwarding entry loaded on every update) and 109 (the grant FIFO's peer
synchronizer not reset); at 128 bins 4, 14, 93, 95 and 109 of the same kinds. They were not read against the RTL
in this run.

Open
----

- The placed slack before repair misses the specification's 5% of the period at both settings: -0.557 ns (64 bins)
  and -0.942 ns (128 bins) from ``u_flow_pipeline.dequeue_merge_reg`` to ``entry_size``, the dequeue test of P2 and
  the size behind it, against -0.333 ns in release 1.1. Repair meets it, and sign-off passes with +0.004 ns at 64
  bins, the thinnest partition margin of any release.
- ``make handoff`` has not been run on the release 1.2 databases.
- The strict antenna check fails at the 64-bin top of release 1.2: 10 markers over the 220 allowance, worst 251.0
  at an input of the group memory ``u_group_shaper.u_bucket_low``, not traced.
- P4 has no bench run.
- The strict antenna miss of the layout at ab68817 (worst 222.7 in the partition) was not traced; later layouts
  pass.
- The top's flow still misses its own 2.6 ns reset bound to ``u_port3/rst_pon_n`` at placement (-0.316 and
  -0.432 ns); it is met after routing, and sign-off's bound is met.
- The open items of "Derivative at 128 bins" on flat timing's slow-corner hold and the bench's run time stand; the
  bench's runs at 128 bins took 94 seconds in all in CI, with ``bucket_room`` among them.
