Release 1.4
===========

Release 1.4 is release 1.3 with the service pointer's lag bounded for a hold of any length (design review P7),
built at both settings, 64 bins a class (the release) and 128 (the derivative). The RTL changes once, in the
decision loop's pointer move (commit d2884e4), and the top's finish stage buffers more of the heavily loaded cell
outputs (commit 3923cb7). The bench gains ``long_stop``, which CI runs at both settings. Every layout of this record
was built on one machine with ``THREADS=6 SIGNOFF_THREADS=8`` and the two settings side by side.

Service pointer's lag
---------------------

A class's service pointer moved at the end of phase 0 only to its first eligible occupied bin, or with none to the
slot of ``now``. While no decision took from that bin (the port stopped, its ``clk_pon`` reset held or its framer
holding ``grant_ready`` low), the pointer stayed there and fell behind ``now`` without bound. The window's lag is
taken modulo 2\ :sup:`18` cycles, so past 2\ :sup:`18` it read as a few slots, and once the pointer's bin emptied
the other due bins read as up to a turn ahead. The specification's bound of one turn and a slot did not hold.

Commit d2884e4 registers, beside each class's window, whether the lag at the window's stage is at least two turns
less a slot (2 x ``BINS_PER_CLASS`` - 1 slots), and such a pointer takes one turn more at its move. No occupied bin
lies more than a turn less a slot past the pointer, so every one is still eligible after the move, and the pointer
lags ``now`` by less than two turns. That bound keeps a deadline behind ``now`` inside the signed range of the
clamp's slot distance and a deadline ahead of it inside the slot count's four turns ("Specification", section
"Bucket times"). The change adds eight flops; the turn that the find-first's result takes is chosen from two formed
before it.

``long_stop`` stops port 1 with 16 flows waiting in their bins until ``now`` is 2\ :sup:`18` cycles and two and a
half slots past the earliest deadline ("Testbench", section "Stop longer than 2\ :sup:`18` cycles"). Run with
``scripts/long_bench.sh +test=long_stop``:

.. list-table::
   :header-rows: 1

   * - RTL
     - 64 bins
     - 128 bins
   * - release 1.3 (a288716)
     - ``BENCH FAIL``: 15 of 16 flows granted more than 150 cycles after the enable, the last 53,279 cycles after
     - ``BENCH FAIL``: the same, the last 55,067 cycles after
   * - d2884e4
     - ``BENCH PASS``: every second grant within 87 cycles of the enable
     - ``BENCH PASS``: within 87 cycles

The other bench runs were not changed. In sign-off's bench check all twelve runs passed at both levels and settings
on the RTL of d2884e4 (section "Release 1.4 runs"), ``stop`` and ``bucket_room`` among them, which hold pointers
on stopped ports for about a turn. The ``rst_pon_n`` and ``grant_ready`` holds of the same case were not run; the change does not depend on
why the pointer is held.

Placed slack
------------

.. list-table::
   :header-rows: 1

   * - Worst register path before setup repair (``5_place_unrepaired``)
     - 64 bins
     - 128 bins
   * - partition, d2884e4
     - +0.408 ns, ``u_flow_pipeline.captured[47]`` to ``shaper_req_flow[7]``
     - +0.330 ns, ``phase[1]`` to ``size_limit[9]``
   * - top, 3923cb7
     - +0.857 ns (``clk_pon``, ``pon0_report_valid`` into ``u_port0``); ``clk_core`` +0.882 ns
     - +0.845 ns (``clk_pon``, ``pon0_grant_ready`` into ``u_port0``); ``clk_core`` +1.337 ns

The summary lines of those reports also count the flows' reset bounds, which are path delays met only once repair
has buffered the reset nets: partition -0.382 ns (64 bins) and -0.188 ns (128 bins); top -0.752 ns (``clk_pon``)
and -0.114 ns (``clk_core``) at 64 bins, -0.329 and -0.015 ns at 128 bins. All are met after repair. The new flops
of the decision loop are on none of the paths above.

Lockup latch load
-----------------

The first release run at d2884e4 signed off both partitions and the 64-bin top, and failed the 128-bin top on one
pin:

::

    FAIL  electrical   25 of 28 items passed, 74 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst scan_lockup_3_u_port3/Q 317 fF (at most 300)

The lockup latch drives the scan run from ``u_port3`` to the scan gate of ``u_port2``. The finish stage's slew ECO
takes cell outputs over 0.85 of their own Liberty limit (0.255 pF for this latch). The flow's extraction read the
net at 0.250 pF when the ECO listed its pins (``6_4_eco.spef``), 0.278 pF after the slew buffers' nets were routed
again (``6_4_slew.spef``) and 0.281 pF in the final database, and sign-off's slow extraction adds 12%. The lockup
latches' runs were the heaviest loads at both settings: 270.1 fF at 64 bins in the same run and 285.6 fF in release 1.3.
Commit 3923cb7 lowers the share to 0.75 (0.225 pF), which lists such a net with room for both rises, for both
settings. The tops were then laid out again from synthesis; their stages up to the finish gave the same reports as
at d2884e4. The finish stage listed 143 and 151 pins over 0.225 pF and buffered 6 and 12 nets over 0.75 of their own
limit (64 and 128 bins).

Release 1.4 runs
----------------

The partitions were laid out at d2884e4 from synthesis, in two clones whose build folders began as copies of the
release 1.3 builds; every partition stage ran again, since the RTL's content had changed. The tops were laid out at
3923cb7 from synthesis, since the top's settings file is an input of every stage. The release run is ``make signoff
THREADS=6 SIGNOFF_THREADS=8`` at 3923cb7 and ``make signoff BINS=128 THREADS=6 SIGNOFF_THREADS=8`` at 3923cb7, in
which the partitions' build steps found nothing to do and both sign-off runs, every own check and flat timing ran.
Commits after 3923cb7 change only documents, run records and the README. CI (``.ci/run`` on a clean clone of 3923cb7 with an empty home) passed 14 of 14 steps
in 1,308 s, ``long_stop`` and ``long_stop_128`` among them.

.. image:: release-1-4-top.png

.. list-table::
   :header-rows: 1

   * - Check
     - 64 bins
     - 128 bins
   * - partition sign-off
     - ``SIGNOFF PASS port_scheduler``, 29 checks; setup +0.294 ns, hold +0.076 ns, 29.5 mW, IR drop 0.070%;
       mutants 28 of 30 and 16 of 20
     - ``SIGNOFF PASS port_scheduler_128``, 29 checks; setup +0.223 ns, hold +0.070 ns, 37.1 mW, IR drop 0.073%;
       mutants 28 of 30 and 17 of 20
   * - top sign-off
     - ``SIGNOFF PASS upstream_shaper``, 30 checks; setup +0.173 ns, hold +0.078 ns, 134.1 mW, IR drop 0.066%;
       mutants 29 of 30 and 19 of 20; the load nearest its limit 11.9 of 64 fF (a memory output)
     - ``SIGNOFF PASS upstream_shaper_128``, 30 checks; setup +0.327 ns, hold +0.090 ns, 164.4 mW, IR drop
       0.067%; mutants 29 of 30 and 19 of 20; the load nearest its limit 248.9 of 300 fF (``place5071/X``)
   * - rules
     - 0 0 0 at both levels, trunk share 98.1% and 99.4%
     - 0 0 0 at both levels, 98.5% and 99.4%
   * - floorplan check
     - 38 and 62 items pass
     - 38 and 63 items pass
   * - scan shift
     - passes at both levels
     - passes at both levels
   * - targets
     - 4 of 4, channels 39.84 um, port skew 240 ps (``clk_core``) and 121 ps (``clk_pon``)
     - 4 of 4, channels 39.84 um, port skew 190 ps and 184 ps
   * - strict antenna
     - passes, no marker; 104 memory diodes
     - passes, no marker; 104 memory diodes
   * - reset simulation, flat timing
     - both pass; flat timing worst setup +0.002 ns (``clk_pon``, the clock gate of
       ``u_port3/u_report_intake.u_fifo.g_entry[5]``), hold +0.078 ns, recovery +0.780 ns
     - both pass; flat timing worst setup +0.155 ns (``clk_pon``, ``u_port1/u_grant_former.u_fifo.rd_gray[1]``),
       hold +0.082 ns, recovery +1.058 ns
   * - ``make signoff``
     - exits 0
     - exits 0
   * - hand-off read-back (``make -k -j2 handoff``)
     - partition 29 of 32 (section "Open"), top 37 of 37; exits 2
     - partition 32 of 32, top 37 of 37; ``make -k -j2 handoff BINS=128`` exits 0

The flow's routed timing read, before the finish stage, +0.713 and +0.405 ns (``clk_core``, ``clk_pon``) for the
64-bin partition and +0.542 and +0.057 ns for the 128-bin one, and +0.724 and +0.154 ns and +0.897 and +0.330 ns
for the tops, with no router violation and no antenna net at any level. The partitions' finish resized 21 and 90
cells for setup. The bench's figures are unchanged: ``workload`` 4,858 cycles and ``latency`` 13 at both settings.
Every bench run passed in each sign-off run. The survivors of the mutant draws are the changes read in "Testbench",
section "Surviving mutants"; the draws' numbers moved with the decision loop's lines, and the draw's mutant on the
new pointer move (partition 99, a bit of the moved slot stuck at 1) was caught by ``one_bin``. Placed instances:
26,366 a partition and 11,102 at the top at 64 bins (116,566 in all), 33,226 and 11,358 at 128 bins (144,262).

The first release run, at d2884e4 (section "Lockup latch load"), gave the same partition results and the 64-bin top
setup +0.172 ns, hold +0.077 ns; its 128-bin top passed every other check, with setup +0.328 ns.

Open
----

- The hand-off read-back fails three of its 32 partition items at 64 bins: the standalone constraints' worst
  ``clk_core`` hold at the fast corner reads +0.0794 ns against +0.0767 ns with the mode constraints, 2.7 ps apart
  where the check allows 1 ps. The worst path is the input ``slot_strobe`` into ``slot_open_reg``. Its input
  delay counts from the clock's mean arrival at the registers, and the standalone file names the register that
  the sign-off helper chose at the slow corner, where it is written ("Integration", section "Port
  budgets"), while at the fast corner the helper chooses another register 2.6 ps earlier. The check's premise
  that one register serves both corners does not hold on this layout.
  At 128 bins the same comparisons agree within 1 ps and every item passes. The hand-off views are written and
  the top's 37 items pass at 64 bins too; ``make handoff`` exits 2 there.
- Flat timing at 64 bins passes with +0.002 ns of setup on ``clk_pon``, at the clock gate enable of entry 5 of port
  3's report FIFO (+0.061 ns in release 1.3), whose worst path in the partition's routed report starts at its
  ``report_valid`` input. Each level's sign-off of that path passes with its own
  budget; the margin left across the levels is thin.
- The 128-bin partition's cells fill 48.1% of the free core area of its outline at the floorplan (465,452 of
  967,202 um\ :sup:`2`), over the specification's 48%. The outline is held fixed in the derivative's settings, and
  the floorplan's fit for 48% would be 1,306.08 x 1,088.64 um. The 64-bin partition fills 48.0%.
- Top mutant 13 is caught only when its register starts at 1; ``config`` makes no second core reset.
- The bench's runs take 43 to 91 seconds in sign-off, over the 40 that it advises, and ``long_stop`` runs only
  outside sign-off.
- The tops' flow reset bounds are missed at placement before repair and met after it.
- The integration manual still gives the figures of the release 1.3 hand-off, each naming its run.
