Integration
===========

The chip takes ``upstream_shaper`` as one hard macro of 6,894.72 x 1,149.12 um, placed between the packet engine
to the north and the four framers to the south. Inside it, the four copies ``u_port0`` to ``u_port3`` of the
partition ``port_scheduler`` are hard macros of their own, merged into the top's GDS. The chip needs only the top's
views. The partition's views are delivered for anyone who opens the block, for example for flat timing.

Ports, word formats and behaviour at the ports are given in "Interface". This manual gives what the chip's floorplan,
power grid, clock tree, timing and test need. Every measured figure names its run, and those that a new layout pass
changes are collected in section "Figures of record".

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Size (um)
     - Placed as
   * - top
     - ``upstream_shaper``
     - 6,894.72 x 1,149.12
     - once in the chip, R0
   * - partition
     - ``port_scheduler``
     - 1,197.12 x 997.92
     - four times in the top, 30.24 um above its south edge; ``u_port0`` and ``u_port1`` R0, ``u_port2`` and
       ``u_port3`` MY

The block must be placed R0, so that the configuration pins face the packet engine and the framer pins face the
framers. The chip's Metal5 tracks are assumed at a pitch of 0.42 um from the chip origin, as the kit's technology
LEF gives them. The block's origin must then lie on a multiple of 1.68 um in y, so that its reserved tracks (section
"Routing over the block") are the chip's own tracks. Its origin must lie on the 0.48 um site grid in x. The die edge
is the LEF outline. The block's rows end 4.80 um inside it at the west and east and 3.78 um inside it at the south
and north.

Pins
----

Every signal pin is a 0.20 um wide shape on the die edge. The pin-order view (``upstream_shaper.pins``) lists each
one with its edge, index along the edge, layer, centre and width. West pins are listed from south to north, north
and south pins from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Span (um)
   * - west
     - ``clk_pon``, ``rst_core_n``, ``rst_pon_n``, ``scan_en``, ``scan_out[0]`` to ``scan_out[4]``,
       ``test_mode``, ``clk_core``, in this order at a pitch of 1.26 um
     - 11
     - Metal3
     - y 1,033.62 to 1,046.22
   * - west
     - ``scan_in[4]`` to ``scan_in[0]``
     - 5
     - Metal3
     - y 1,138.20 to 1,143.24
   * - north
     - ``cfg_in_*`` and ``cfg_out_*``, 35 inputs and 35 outputs
     - 70
     - Metal4
     - x 3,414.72 to 3,480.96
   * - south
     - ``pon0_*``, each port 34 inputs and 42 outputs
     - 76
     - Metal4
     - x 1,027.68 to 1,099.68
   * - south
     - ``pon1_*``
     - 76
     - Metal4
     - x 2,264.64 to 2,336.64
   * - south
     - ``pon_frame_sync``
     - 1
     - Metal4
     - x 3,447.36
   * - south
     - ``pon2_*``
     - 76
     - Metal4
     - x 4,558.08 to 4,630.08
   * - south
     - ``pon3_*``
     - 76
     - Metal4
     - x 5,795.04 to 5,867.04

The east edge has no pins. The supply pins are described in section "Power".

Port budgets
~~~~~~~~~~~~

The chip owns the part of each period that the block's constraints give as input and output delay. These delays
count from the clock's mean arrival at the block's registers. In the mode constraints of the repository the sign-off
helper ``at_mean_arrival`` finds that register. The standalone constraints of the hand-off name it as
``-reference_pin``, with every delay written as a number. A chip that times the block through its Liberty model
sees these budgets as setup and hold arcs to the clock pins instead.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
   * - ``pon<n>_report_*``, ``pon<n>_grant_*``, ``pon_frame_sync``
     - ``clk_pon`` (6.43 ns)
     - ``func``, ``capture``
     - 2.6 / 0.0
     - 2.9 / 0.0
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``clk_core`` (8.51 ns)
     - ``func``, ``capture``
     - 3.8 / 0.0
     - 3.4 / 0.0
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk_core``
     - every mode
     - 25% of the period / 0.0
     - 25% of the period / 0.0
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``clk_pon``
     - every mode
     - 25% of the period / 0.0
     - 25% of the period / 0.0
   * - ``rst_core_n``, ``rst_pon_n``
     - none
     - every mode
     - at most 6.43 ns from the pin to any flop, clock latency not counted, no hold check
     -

In ``shift`` both clocks run at 40 ns, so the scan ports take 10 ns. The framer and configuration ports keep their
functional delays in ``shift`` too, against the 40 ns clocks. ``test_mode`` and ``scan_en`` are static in each mode
and are held by case analysis (section "Test"). Each port is driven in the constraints by ``sg13g2_buf_2`` and loads
each output with 20 fF. The Liberty model leaves the driving cell out, since the chip adds its own drivers.

Each framer port's pins lie inside the span of its own partition. At the top each of them meets one buffer in the
30.24 um gap between the die's south edge and the partition, so the route from the pin to the partition is one short
vertical run.

Routing over the block
----------------------

Metal5 runs horizontally along the block's length. Every fourth Metal5 track, at y = k x 1.68 um from the block's
origin (k = 0 to 684, 685 tracks), carries no block signal, clock or power shape over the whole outline, as the
specification's third manufacturability rule demands. These tracks are for the chip's routes past the block. The
abstract leaves each of them open 0.31 um each side of its centre, which is a minimum-width wire (0.20 um) and the
minimum spacing (0.21 um). Its Metal5 obstructions between the tracks carry ``DESIGNRULEWIDTH 0.2``, so that the
chip's router keeps minimum spacing to them and not the spacing of a wide shape. No Metal5 shape of the layout comes
within 0.31 um of a track's centre at either level (hand-off read-back of the release 1.3 runs). The partitions'
tracks line up with the top's, since their origins lie on the 1.68 um grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the block the chip may
   * - Metal1 to Metal4
     - not route
   * - Metal5
     - route minimum-width wires on the 685 reserved tracks only
   * - TopMetal1
     - not route
   * - TopMetal2
     - join the block's supply straps (section "Power"); the layer is otherwise free in the abstract, and any chip
       shape there keeps the kit's TopMetal2 spacing to the straps

Power
-----

The block has one supply pair, ``VDD`` (1.2 V) and ``VSS``, and no other supply. The top's pins are horizontal
TopMetal2 straps, which the grid of the top feeds into each partition through TopVia2 onto the partition's
TopMetal1 pins. TopMetal1 carries the top's own vertical straps as well, so it stays blocked for the chip.

.. list-table::
   :header-rows: 1

   * - Strap set
     - Net
     - Width (um)
     - Centres, y (um)
     - Extent, x (um)
   * - top, full length
     - ``VDD``
     - 3.00
     - 37.80 + k x 60.48, k = 0 to 18
     - 4.80 to 6,889.92
   * - top, full length
     - ``VSS``
     - 3.00
     - 68.04 + k x 60.48, k = 0 to 17
     - 4.80 to 6,889.92
   * - top, south gap
     - ``VDD``
     - 3.00
     - 22.00
     - 22.60 to 2,557.40 and 4,369.60 to 6,828.80
   * - top, south gap
     - ``VSS``
     - 3.00
     - 14.00
     - 22.60 to 2,557.40 and 4,369.60 to 6,828.80
   * - partition pins
     - ``VDD``, ``VSS``
     - 2.20
     - vertical, 45.60 um apart for each net and 22.80 um between the nets, y 3.56 to 994.36
     - 27 ``VDD`` and 26 ``VSS`` shapes

TopMetal2 is the kit's top metal, so the chip's grid joins the straps on TopMetal2 itself. It must reach every full
length strap at both ends (x = 4.80 and 6,889.92 um) or over its length, and the two south gap pairs at their ends.
No chip shape of the other net may cross a strap. Inside the block the grid runs down through TopMetal1 and Metal5
straps between the reserved tracks to Metal2 tie columns and the Metal1 rails.

The specification allows 3% of 1.2 V (36 mV) static drop per rail for the block, shared as 1.5% (18 mV) in the
partition and 1.5% in the top, since the drops of the two levels add. The measured drops use about a twentieth of
that (section "Figures of record"). The top's sign-off configuration names no power sources, so sign-off's drop
analysis feeds the grid over all its TopMetal2 straps. The top's figure therefore holds only when the chip's grid
feeds every strap. The chip's own drop up to the straps is not part of the block's share.

Clocks
------

``clk_core`` (117.5 MHz, 8.51 ns) and ``clk_pon`` (155.52 MHz, 6.43 ns) enter on the west edge, Metal3, at
y 1,046.22 um and 1,033.62 um. They are asynchronous to each other, and every path between them passes through a
crossing FIFO or a synchronizer bounded to 6.43 ns. Each clock runs as a buffered trunk along the north channel to a
root over the centre region, whose branches are balanced on delay to the four partitions' clock pins and to the top's
own tree. Each clock pin drives one load inside the block, the first trunk buffer (``clk_core_trunk_0``,
``clk_pon_trunk_0``, ``sg13g2_buf_8``).

The table gives the clock arrival at the registers behind the data ports, counted from the clock pin, midway between
early and late arrival. It comes from both levels' hand-off netlists and parasitics linked flat in one session for
each corner, with the functional constraints, in the hand-off read-back of the release 1.3 runs (``make -j2 handoff``
at 64 bins). The figures are at the extracted nominal parasitics, so they differ slightly from sign-off's, which
scales the capacitance for each corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk_core``
     - behind ``cfg_*``
     - 3.34 to 4.40, mean 3.85
     - 1.48 to 1.97, mean 1.70
   * - ``clk_pon``
     - behind ``pon0_*``
     - 3.76 to 3.82, mean 3.78
     - 1.51 to 1.72, mean 1.69
   * - ``clk_pon``
     - behind ``pon1_*``
     - 3.85 to 3.91, mean 3.86
     - 1.54 to 1.75, mean 1.72
   * - ``clk_pon``
     - behind ``pon2_*``
     - 3.85 to 3.91, mean 3.86
     - 1.54 to 1.74, mean 1.72
   * - ``clk_pon``
     - behind ``pon3_*``
     - 3.69 to 3.74, mean 3.70
     - 1.48 to 1.68, mean 1.66
   * - ``clk_pon``
     - ``pon_frame_sync`` register
     - 3.86
     - 1.71

Inside each framer port the registers lie within 0.06 ns of each other at the slow corner. At the fast corner the
earliest entry of each port is the clock gate that takes ``pon<n>_report_valid``, 0.18 ns ahead of the registers.
At the slow corner the read-back gives the report FIFO's write pointer as that port's register instead, which
arrives with the data registers. Across the four ports the framer registers spread over 0.22 ns (slow), with
``u_port3`` earliest and ``u_port1`` and ``u_port2`` latest, within 1 ps of each other. Behind ``cfg_*`` 64 of the
68 registers arrive between 3.83 and 3.84 ns (slow). The clock gate that takes ``cfg_out_ready`` is earliest
(3.34 ns), and the registers of ``cfg_out_valid`` and ``cfg_out_last`` are latest (4.40 ns), with that of
``cfg_in_ready`` at 4.35 ns. At the fast corner the clock gate that takes ``cfg_in_valid`` is as early as that of
``cfg_out_ready`` (1.48 ns).

The Liberty model gives the top's own clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each
clock pin. The chip can balance its clock to the block against these figures or the table.

Resets
------

``rst_core_n`` and ``rst_pon_n`` are active low and asynchronous to both clocks at the pin. Inside the block each
clock domain that uses a reset samples it with a two-flop synchronizer, so assertion and release both take effect
on an edge of that domain's clock. The synchronizer's output first drops the SRAM enables, and one cycle later a
third flop clears the logic, so that a write already presented to an SRAM completes. Both clocks must therefore run
while a reset is held, for at least four cycles of each.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Ready again
   * - ``rst_core_n`` alone
     - occupancy bitmaps, in-flight buffers, slot wheels, time base (``now`` restarts at zero), configuration decoder,
       both sides of every crossing FIFO (held reports and grants are lost)
     - SRAM contents; after release every flow, bin and group is swept to idle with its configuration fields kept,
       and every port comes out disabled
     - ``cfg_in_ready`` and every ``pon<n>_report_ready`` stay low until the sweeps end, about 520 ``clk_core``
       cycles after release
   * - ``rst_pon_n`` alone
     - both sides of every crossing FIFO (held reports and grants are lost)
     - flow, bin and group state; configuration, refresh and the time base keep running
     - queued flows are granted after release
   * - both
     - as ``rst_core_n``
     - as ``rst_core_n``
     - as ``rst_core_n``

No port accepts or offers a transfer while the logic behind it is in reset. While either side of a port's grant FIFO
is in reset, that port starts no decision. "Specification", section "Resets", and "Interface", section "Resets",
give the full behaviour. In ``test_mode`` the synchronizers are bypassed and the reset pins drive the flops directly.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 8.51 ns and 6.43 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns on both (25 MHz)
   * - ``capture``
     - 1
     - 0
     - 8.51 ns and 6.43 ns

``test_mode`` and ``scan_en`` are static within a mode. The tester changes ``test_mode`` only with both clocks
stopped. ``test_mode`` bypasses the reset synchronizers, so that the reset pins reach every flop directly. Every flop
is a scan flop, and every clock gate is an ``sg13g2_slgcp_1`` with a test enable.

The five chains each stay in one clock domain. Each runs from its ``scan_in`` pin through the top's own flops and
then through the matching chain of each partition, from ``u_port3`` in the east to ``u_port0`` in the west, to its
``scan_out`` pin. A lockup latch (``sg13g2_dllrq_1``, open while its clock is low) stands at the scan output of
``u_port3``, ``u_port2`` and ``u_port1`` in each chain, clocked by the clock branch of the partition that it leaves,
which makes 15 latches (``scan_lockup_<chain>_u_port<n>``). Each latch holds its partition's bit for the half cycle
after the launching edge, which covers the skew to the next partition's branch. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Pins
     - Clock
     - Flops
     - Of which in each partition
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk_core``
     - 3,594
     - 819
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk_core``
     - 3,595
     - 819
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk_core``
     - 3,594
     - 819
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk_core``
     - 3,595
     - 819
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk_pon``
     - 969
     - 241

The chain lengths are those of the release 1.3 runs' scan reports at both levels. In the release 1.3 runs the
project's shift simulation (``make scan-sim``) passed every bit of the five chains at both levels.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` and reads each back once. It takes the
routed databases from ``PARTITION_BUILD`` (default ``build/port_scheduler``) and ``TOP_BUILD`` (default
``build/upstream_shaper``), and writes into ``HANDOFF`` (default ``build/handoff``). A view is written again only
when the content of its database, its constraints or its scripts changes. The top's timing model is made from the
partition's, so the partition comes first. Run it with ``make -j2`` at most, since each of the top's sessions takes
several GB. In the release 1.3 runs, ``make -j2 handoff`` took about 7 minutes from an empty folder, while sign-off
ran on the same machine. On the partition's third and the top's fifth pass it took 3 seconds when nothing had
changed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.odb``, ``LEVEL.def``
     - the routed, signed-off database and its DEF, as the flow wrote them
   * - ``LEVEL.gds``
     - the merged layout; the top's holds the partition's layout in place of its abstract
   * - ``LEVEL.lef``
     - abstract with pins, one obstruction over the die on each of Metal1 to Metal4 (and TopMetal1 at the top),
       Metal5 obstructions that leave the reserved tracks open, and the supply pins on their layer left free
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of each corner, written in a session with that corner alone, from the functional constraints
       without ``set_driving_cell``; the top's model contains the partition's
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - netlist without and with supply pins, fill cells left out
   * - ``LEVEL.nominal.spef``
     - parasitics of the one extraction corner that the kit's rules hold
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.capture.sdc``
     - standalone constraints of each mode, written by OpenSTA from the mode constraints on the routed database with
       its parasitics at the slow corner
   * - ``LEVEL.pins``
     - pin order
   * - ``LEVEL.rules.txt``
     - the project's check of the three manufacturability rules on the database, with the trunk share
   * - ``upstream_shaper.clocks_slow.tsv``, ``upstream_shaper.clocks_fast.tsv``
     - the register behind each data port and its clock arrival, both levels flat (section "Clocks")
   * - ``readback.txt``
     - the read-back checks below

The timing models list ``VDD`` and ``VSS`` as plain input pins without timing, as OpenSTA writes them.

Read-back checks
~~~~~~~~~~~~~~~~

``scripts/handoff_check.py`` reads each view back in a tool and compares it with its source. A mismatch, a missing
file or a session that fails is a ``FAIL`` line and a non-zero exit, so ``make handoff`` stops.
``make handoff-selftest`` breaks three of the partition's views (the stock abstract that covers every Metal5 track, a
fast model copied from the slow one, and functional constraints that still source the helper with their input
delays 0.3 ns late) and passes only when each of these fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Tool
     - Passes when
   * - ``lef``
     - OpenROAD reads the technology LEF and the abstract
     - the macro is the die's size, every signal pin matches the pin order in layer, centre and width, ``VDD`` and
       ``VSS`` are present, no Metal5 obstruction comes within 0.31 um of a reserved track, and every Metal5 shape of
       the database lies under an obstruction
   * - ``pins``
     - the netlist
     - the pin order holds exactly the netlist's ports, in order and without overlap
   * - ``netlist``
     - both netlists
     - they hold the same instances, and every instance is joined to ``VDD`` in the one with supply pins
   * - ``parasitics``
     - OpenSTA reads the netlist, the slow models and the SPEF
     - every driver that has a load is annotated
   * - ``gds``
     - KLayout reads the GDS
     - the top cell is the level, its size is the die's, every master in the DEF is a cell with shapes, and the
       merged partition matches its LEF size
   * - ``liberty``
     - the three models
     - each holds the netlist's ports, and the largest clock-to-output falls by at least 10% from slow to typical
       and from typical to fast
   * - ``sdc``
     - OpenROAD times the routed database with its SPEF, once with the mode constraints and once with the
       standalone ones, at the slow corner (setup and hold) and the fast corner (hold)
     - the standalone file sources and calls no helper, and each clock's worst slack agrees within 1 ps
   * - ``blocks`` (top)
     - OpenROAD times the top's routed database through the hand-off's partition models and through the models that
       the top was routed with
     - each clock's worst setup and hold slack agrees within 1 ps
   * - ``clocks`` (top)
     - OpenSTA links both levels flat
     - every data port of the top reaches a register at both corners
   * - ``rules``
     - the rule report
     - the report holds a judged count for each rule and the trunk share

Figures of record
-----------------

These figures come from the release 1.3 runs of both levels at 64 bins (run record "Release 1.3", commit 5ee3eab)
wherever the run column names them, and change with the next layout pass. Sign-off, flat timing and the scan reports
are those of ``make signoff`` in these runs, and "hand-off read-back" is ``make -j2 handoff`` on their two routed
databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static IR drop, partition
     - 0.071% (0.851 mV on ``VSS``, 0.832 mV on ``VDD``) at 29.5 mW, against 1.5%
     - Release 1.3 runs, partition sign-off
   * - static IR drop, top
     - 0.062% (0.737 mV on ``VSS``, 0.744 mV on ``VDD``) at 134.0 mW, each partition counted at the 29.5 mW of
       its own run, against 1.5%
     - Release 1.3 runs, top sign-off
   * - worst slack, top, every mode
     - setup +0.220 ns (slow, from ``pon3_report_valid``), hold +0.096 ns (fast), recovery +0.536 ns (slow)
     - Release 1.3 runs, top sign-off
   * - flat timing of both levels
     - passes in every mode at both corners, worst setup +0.061 ns on ``clk_pon`` (slow, at a clock gate of the
       report FIFO in ``u_port3``), hold +0.075 ns (fast), recovery +0.535 ns in ``shift`` and ``capture``
     - Release 1.3 runs, ``make flat-timing``
   * - worst slack, partition, every mode
     - setup +0.305 ns (slow), hold +0.065 ns (fast)
     - Release 1.3 runs, partition sign-off
   * - reset bound, partition, 3.0 ns from the reset pins
     - met in every mode, worst slack +0.693 ns in ``shift`` and ``capture`` (``rst_core_n`` to a clock gate in
       ``u_config_target``) and +0.654 ns for recovery in ``shift`` and ``capture`` (slow)
     - Release 1.3 runs, partition sign-off
   * - worst slack, top, functional
     - setup +0.787 ns on ``clk_core`` and +0.205 ns on ``clk_pon`` (slow), hold +0.105 ns on ``clk_core`` (fast)
     - Release 1.3 runs, hand-off read-back, nominal parasitics
   * - worst slack, partition, functional
     - setup +0.706 ns on ``clk_core`` and +0.410 ns on ``clk_pon`` (slow), hold +0.065 ns on ``clk_core`` (fast)
     - Release 1.3 runs, hand-off read-back, nominal parasitics
   * - largest clock-to-output in the timing models
     - partition 4.343, 2.778 and 1.844 ns, top 8.084, 5.185 and 3.480 ns (slow, typical, fast)
     - Release 1.3 runs, hand-off read-back
   * - clock arrival at the port registers
     - section "Clocks"
     - Release 1.3 runs, hand-off read-back
   * - top's clock tree in its model, ``clk_core``
     - 2.99 to 4.85 ns (slow), 1.32 to 2.20 ns (fast)
     - Release 1.3 runs, hand-off read-back
   * - top's clock tree in its model, ``clk_pon``
     - 2.90 to 3.98 ns (slow), 1.30 to 1.77 ns (fast)
     - Release 1.3 runs, hand-off read-back
   * - scan chain lengths
     - section "Test"
     - Release 1.3 runs, scan reports of both levels
   * - rule 1, clock trunk nets under 90% on Metal4 and Metal5
     - 0 of 288 (partition, share 98.2%) and 0 of 313 (top, share 99.4%)
     - Release 1.3 runs, hand-off read-back
   * - rules 2 and 3
     - no violation at either level (rule 2 judged on 5,689 cells in the partition and 1,729 at the top, rule 3 on
       595 and 685 reserved tracks)
     - Release 1.3 runs, hand-off read-back

Open items
----------

- The SPEF is the kit's one nominal extraction. Sign-off scales the capacitance for its slow and fast corners, so the
  hand-off's slacks and timing models differ slightly from sign-off's figures.
- The timing models are compared with the timing of the routed databases (read-back checks ``sdc`` and ``blocks``),
  not with flat timing.

Derivative at 128 bins
~~~~~~~~~~~~~~~~~~~~~~

``make handoff BINS=128`` writes the same views of the 128-bin derivative into ``build/128/handoff/LEVEL/`` from
``build/128/port_scheduler`` and ``build/128/upstream_shaper``. The derivative's block is 7,348.32 x 1,224.72 um and
its partition 1,287.84 x 1,073.52 um; pins, budgets, reserved tracks and supplies follow the rules of the sections
above on these outlines (specification, derivative's sizes and budgets). On the 128-bin databases of the release 1.3
runs the read-back checks passed with 32 items for the partition and 37 for the top (Release 1.3 runs,
``make handoff BINS=128``). The derivative is released as 1.1 at commit 434b680 (run record "Derivative at 128
bins", section "Release 1.1 run").
