Specification
=============

Kaohsiung-SHP is the upstream rate shaper and earliest-deadline grant scheduler of a four-port GPON OLT MAC,
built in IHP SG13G2 for 117.5 MHz. The top level ``upstream_shaper`` holds four copies (``u_port0`` to
``u_port3``) of the hardened partition ``port_scheduler``, one for each PON port, and the logic that the ports
share. The block has about 80,000 placed instances and 14 SRAMs.

Ports, word formats, registers and the outcome of each meeting between requests are given in "Interface", which
wins where this document is less exact. The slot tables of the partition pipelines are given in "Pipelines". The
faults found in this plan and their fixes are listed in "Design review".

Function
--------

Each partition schedules upstream grants for 512 flows in four service classes. A report from the framer carries a
flow index and the quanta (16 bytes each) waiting at the ONU. It arrives on ``clk_pon`` and crosses into ``clk_core``
through an eight-entry flop FIFO. The token-bucket pipeline reads the flow's word from the flow table, brings its
bucket up to date and computes the deadline at which the flow may next be granted. A flow with backlog is linked
into one of ``BINS_PER_CLASS`` bins of its class. Each bin is a FIFO of flows and covers a range of deadlines, so
the bins of a class are approximately sorted.

A decision starts every four core cycles. It chooses a class by weighted rotation, takes the first eligible occupied
bin of that class from the class's service pointer and dequeues the flow at its head. The flow's word then gives a
candidate grant (flow, service group, size), which passes through the top's group shaper. A passed candidate takes
the next start in the frame being built and leaves as a grant word through an eight-entry FIFO into ``clk_pon``.
A deferred candidate is queued again at a later deadline. An idle flow whose deadline is already due can bypass the
bins and go straight to the shaper.

The top decodes configuration packets that read and write all tables of the ports and of the top. It keeps the
125 us frame time base, whose phase follows ``pon_frame_sync``, and sends each frame start and frame number to the
ports. It runs the 256-group service shaper, which passes or defers each candidate of each port. Each level keeps
the free-running time ``now``, which the same core reset starts.

One decision every four cycles builds the 1,215 one-quantum grants of a full 1.244 Gb/s frame
(1,215 x 16 x 8 bits in 125 us) in 4,860 cycles, which is 41.4 us. ``BINS_PER_CLASS`` is 64, within the 64 to 128
that the plan accepts. It changes only the deadline resolution, never the throughput, and section "Bins per class"
gives the reason for 64.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - ``clk_core``
     - 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns
   * - ``clk_pon``
     - 155.52 MHz (6.43 ns) from the framers, asynchronous to ``clk_core``, setup uncertainty 0.19 ns
   * - scan shift
     - 25 MHz (40 ns) on both clocks
   * - hold uncertainty
     - 0.05 ns on both clocks in every mode
   * - corners
     - setup at slow (1.08 V, 125 C) with 5% OCV, hold at slow and fast
   * - framer links (south edge, ``clk_pon``)
     - input delay 2.6 ns, output delay 2.9 ns
   * - configuration links (north edge, ``clk_core``)
     - input delay 3.8 ns, output delay 3.4 ns
   * - outline
     - 6:1 top, partitions about 1.2:1 in a row at 48% starting utilization, plain channels at most 40 um
   * - layers
     - signals on Metal1 to Metal5, power grid on Metal5 and TopMetal1, TopMetal2 added at the top
   * - static IR drop
     - at most 3% per rail, 1.5% (18 mV of 1.2 V) in the partition and 1.5% (18 mV) in the top
   * - decision loop
     - one decision every 4 core cycles, and 1,215 one-quantum grants in at most 4,860 cycles
   * - idle-flow latency
     - at most 18 core cycles from a report leaving the intake FIFO to its grant entering the grant FIFO
   * - manufacturability
     - zero violations of the three rules at both levels, clock trunk share at least 90%

Levels, clocks, resets and modes
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Content
     - Size, estimate
     - Size, measured
   * - top
     - ``upstream_shaper``
     - configuration decoder, frame time base, group shaper, port links, four partitions
     - about 12,000 instances of its own, 2 SRAMs
     - 10,995 placed instances of its own, 2 SRAMs
   * - partition
     - ``port_scheduler``
     - one PON port, placed four times as ``u_port0`` to ``u_port3``
     - about 17,000 instances, 3 SRAMs
     - 21,881 cells synthesized at 64 bins, 25,324 placed after scan, the clock tree and repairs
   * - block
     - ``upstream_shaper`` with its partitions
     - 
     - about 80,000 placed instances, 14 SRAMs
     - 112,291 placed instances, 14 SRAMs

The measured sizes are sign-off's placed-cell counts of the whole rebuild (run record "Whole rebuild"). The
partition came out half as large again as its estimate at 64 bins, the smallest setting that the plan allows, since
scan, tie cells, the clock tree and hold and slew repair add about 3,400 cells to the synthesized netlist. The block
therefore exceeds its estimate by the same share.

At 128 bins the partition has 28,210 cells from synthesis and 32,312 placed (run record "Derivative at 128 bins",
fourth pass), within the 34,000 cells that the derivative's limits allow. Its top and block are not yet measured on
a signed-off pass.

The partition is one hardened block. ``BINS_PER_CLASS`` is therefore set in the partition's package, from the same
define at both levels of a setting, and never overridden at the top.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func`` and ``capture``
     - Period in ``shift``
     - Setup uncertainty
     - Domain
   * - ``clk_core``
     - 8.51 ns
     - 40 ns
     - 0.26 ns
     - tables, pipelines and registers, the core side of both crossing FIFOs
   * - ``clk_pon``
     - 6.43 ns
     - 40 ns
     - 0.19 ns
     - the framer side of both crossing FIFOs, the ``pon_frame_sync`` input register

SDC clock names equal the port names. The two clocks are asynchronous, and each path between them passes through a
crossing FIFO or a synchronizer wrapper, bounded by a maximum delay of one ``clk_pon`` period (6.43 ns).

Each link crosses its eight-entry FIFO in a fixed number of edges. A report taken at a ``clk_pon`` edge is offered
to the core logic from the second ``clk_core`` edge after it. A grant written at a ``clk_core`` edge raises
``grant_valid`` at the third ``clk_pon`` edge after it when the link is idle. The latency figure is counted between
these two points.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - functional periods
     - low
     - low
   * - ``shift``
     - 40 ns
     - high
     - high
   * - ``capture``
     - functional periods
     - high
     - low

Resets
~~~~~~

``rst_core_n`` and ``rst_pon_n`` are active low. In each level and in each clock domain that uses a reset, the port
is sampled by a two-flop synchronizer. Its output is the early reset, which drops the SRAM enables. One more flop
gives the reset that clears the logic a cycle later, so a write already presented to an SRAM completes and no
live output glitches. Assertion and release both happen on an edge of the domain's clock, so both clocks must
run while a reset is held (at least four cycles of each). In ``test_mode`` the synchronizers are bypassed and the
reset ports drive the flops directly. No port accepts or offers a transfer while the logic behind it is in reset.

A reset port is asserted at any time, so the path from it is bounded by one ``clk_pon`` period (6.43 ns) rather than
by a clock edge. In ``test_mode`` that path runs from the top's port to every flop of the four partitions, so the
bound is shared between the levels:

.. list-table:: Reset bound by level
   :header-rows: 1

   * - Level
     - Share
     - Path
   * - ``upstream_shaper``
     - 3.2 ns
     - reset port to each partition's reset pin, through a buffered trunk along the north channel
   * - ``port_scheduler``
     - 3.0 ns
     - reset pin to the recovery check of every flop, through a buffered tree
   * - margin
     - 0.23 ns
     - wire and corner differences between the two levels' views

Each level's flow builds its part against its share with ``test_mode`` free, the partition's sign-off holds its
share, and flat timing of both levels holds the whole bound.

A reset of ``clk_core`` alone clears the occupancy bitmap, the in-flight buffer, the slot wheels, the time base
(``now`` starts again at zero on release), the configuration decoder and both sides of each crossing FIFO. Each FIFO
side sees the other domain's reset through a synchronizer of its clock, so reports and grants held in the FIFOs are
lost. SRAM contents are kept. After release, each port sweeps its 512 flows and bins through the bit mask. Each flow
becomes idle with no backlog, an outstanding count of 1 tagged with the frame being built, and ``tat`` equal to
``now``. Each bin becomes empty, and the configuration fields are kept. The top sweeps its 256 groups in the same
way, setting ``tat`` to ``now`` and keeping ``tau`` and the interval. Port registers return to their reset values,
so all ports come out disabled. ``cfg_in_ready`` and all ``report_ready`` outputs stay low until all sweeps end,
about 520 cycles after release.

A reset of ``clk_pon`` alone clears both sides of each crossing FIFO, so reports and grants held in them are lost.
While either side of a port's grant FIFO is in reset, that port starts no decision, and a pass that arrives then is
handled as a defer, which returns its frame room and FIFO credit. Flow, bin and group state are kept, the core
logic keeps running (configuration, refresh, time base), and flows that were queued are granted after the reset
ends. "Interface", section "Resets", gives the port-level behaviour.

Partition ``port_scheduler``
----------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - report intake
     - ``report_intake``
     - 32-bit valid/ready report link on ``clk_pon``, eight-entry flop FIFO with Gray pointers into ``clk_core``
   * - token-bucket pipeline
     - ``flow_pipeline``
     - sole writer of the flow table, bucket update, deadline, backlog and outstanding count, refresh, in-flight buffer
   * - binning
     - ``bin_lists``
     - bin table (head, tail, count) and next table, linked-FIFO insert and dequeue with forwarding of open accesses
   * - decision loop
     - ``decision_loop``
     - occupancy bitmap in flops (4 x ``BINS_PER_CLASS``), find-first per class, weighted class rotation, bit clear
   * - shaper link
     - ``shaper_link``
     - registered candidate and verdict ports, slot strobe, ownership of shaper slots
   * - grant formation
     - ``grant_former``
     - start-time allocation in the frame being built, 40-bit grant link through an eight-entry FIFO into ``clk_pon``
   * - configuration target
     - ``config_target``
     - table and register access for the top's configuration bus, port registers

Flow ownership
~~~~~~~~~~~~~~

A flow is idle, queued (in a bin) or in flight (between dequeue and verdict), and its state is kept in its flow
word. Only ``flow_pipeline`` writes the flow table. A report for a queued or in-flight flow updates its backlog and
never queues it a second time. While a flow is in flight its word is held in the in-flight buffer (four entries, one
for each wheel), and each access to that flow uses the buffered copy until the verdict writes it back. An entry is
freed only after the write-back slot of its wheel.

Each field of the flow word has one writer class, as listed in "Interface", section "Port tables". Writes use the
SRAM bit mask, so no writer rewrites another's fields. An access that waits between its read and its write-back is
compared by flow index with the dequeue and verdict slots inside that window, each side forwards its newest fields to
the other, and the state is decided at write time from the newest copy.

Stopping a port
~~~~~~~~~~~~~~~

Clearing a port's enable holds its report intake (``report_ready`` low) and its decision loop. The refresh keeps
running, so bucket times stay inside their compare window however long a port is stopped, and each class's
service pointer keeps within two turns of the bins behind ``now`` (section "Bucket times"), so every flow whose
deadline passed during the stop is eligible when the port is enabled again. The stopped status is set
once the pipelines and the in-flight buffer are empty. Writes to the bin and next tables are refused until then.

Bins per class
~~~~~~~~~~~~~~

Release 1.0 has 64 bins a class, so a bin covers 2\ :sup:`10` cycles of deadline (``S`` = 10, 8.7 us) and the bins
of a class span 65,536 cycles. The derivative of release 1.1 has the plan's 128 bins (``S`` = 9, 4.4 us), at which
the occupancy bitmap is 512 bits and every class gets twice the deadline resolution. The occupancy bitmap, its
find-first and its masks scale with the bin count, and the throughput does not.

One RTL serves both settings. The package takes ``BINS_PER_CLASS`` from the define ``SHP_BINS_PER_CLASS`` when it is
given and is 64 otherwise. The derivative's design files (``designs/port_scheduler_128.json`` and
``designs/upstream_shaper_128.json``) give it to every tool, and ``make BINS=128`` builds the derivative into
``build/128/`` with the settings of ``flow/LEVEL/bins128.tcl``, which read the release's and then change the outline.
Synthesis of the partition at commit e010476 gives:

.. list-table::
   :header-rows: 1

   * - ``BINS_PER_CLASS``
     - ``S``
     - Cells
     - Without ABC buffers
     - Flops
   * - 128 (release 1.1)
     - 9
     - 28,210
     - 25,717
     - 4,286
   * - 64 (release 1.0)
     - 10
     - 21,881
     - 19,900
     - 3,489

64 comes nearest the estimate of about 17,000 instances for a partition, so release 1.0 uses it. The synthesized
netlists of release 1.0 at both levels are the same file at its commit 9518c49 and at e010476, where the define
was added.

Top ``upstream_shaper``
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - configuration decoder
     - ``config_decoder``
     - parses request packets on ``cfg_in_*``, one request outstanding per partition, answers in order on ``cfg_out_*``
   * - frame time base
     - ``frame_timer``
     - the top's ``now``, frames of 14,687 and 14,688 cycles alternately, frame phase set by ``pon_frame_sync``,
       frame start and number to each port
   * - group shaper
     - ``group_shaper``
     - 256 groups, 64-bit bucket in a pair of 256x32 two-port SRAMs, pass or defer for each candidate
   * - port links
     - ``port_link``
     - registered configuration bus, shaper slots and time toward each partition

The shaper serves one port per cycle in a fixed rotation, so each port owns every fourth cycle. Every candidate or
configuration access moves one stage a cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
   * - 0
     - candidate or access registered, group address presented to port A of both group memories
   * - 1
     - bucket captured at the macro outputs
   * - 2
     - newest copy chosen, ``tat - tau <= now`` decided into the verdict registers, product ``I * s`` reduced to two
       rows
   * - 3
     - product resolved and saturated, debit added; a group read is answered here
   * - 4
     - bucket written back on port B

The verdict needs only the compare, so it is decided without the product, from two sign bits, and the per-port
verdict registers in the group shaper drive ``shaper_rsp_*`` directly. The add and the write-back come one cycle
later than the plan's fourth cycle. A candidate of the same group one cycle behind compares against the stage 3
operands, with ``tau + now`` precomputed a cycle earlier, so nothing adds and then compares in one cycle. Older
copies come from stages 4 and 5. A deferred candidate writes nothing back.

Every cycle in which port B carries no write-back reads one group, in turn, for refresh. When the group's ``tat``
is behind ``now - tau``, the check is registered and the raise is written a cycle after it, from a floor one cycle
old, provided port B is still free and no
operation of that group is in the pipeline, and otherwise the group waits for its next turn. At most 4,860 passes
fit in a frame, so port B is free in at least 14,687 - 4,860 = 9,827 cycles of every frame, and the 256 groups are
refreshed within a frame at any load.

A configuration access to the group table takes the shaper cycle of the port whose ``slot_strobe`` is due in the
cycle that the access arrives. The top withholds that strobe, the port sends no candidate in that wheel and keeps
its own phase count, and the access runs through the stages in the freed cycle. It therefore never waits for an
idle slot under full load, and a write enters stage 3 as the newest copy of its group, which the candidates around
it see.

The frame timer stretches each ``pon_frame_sync`` pulse to two ``clk_pon`` cycles, passes it through a synchronizer
and starts a new frame at its rising edge, three to five cycles after the pulse. A pulse in the first 16 cycles of a
frame only moves that frame's start, so a framer whose clock drifts by a few ppm never starts a frame twice or
skips a frame number.

Wrappers
~~~~~~~~

SRAMs, clock gates and synchronizers are reached only through wrappers. The SRAM wrappers tie ``A_DLY`` and
``B_DLY`` high and hold the BIST pins inactive.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Content
   * - ``sram_flow``, ``sram_bins``, ``sram_next``, ``sram_groups``
     - one SRAM macro each, as listed under "Memories"
   * - ``clock_gate``
     - ``sg13g2_slgcp_1`` with its scan enable on ``scan_en``
   * - ``sync_cell``
     - two-flop synchronizer for a single-bit level
   * - ``reset_sync``
     - reset synchronizer with early and late outputs and the ``test_mode`` bypass
   * - ``cdc_fifo``
     - eight-entry flop FIFO with Gray pointers, used by the report intake and the grant formation

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Kit macro
     - Words x bits
     - Ports
     - LEF size (um)
     - Count
   * - flow table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 x 64
     - 1
     - 784.48 x 191.34
     - 1 per partition
   * - bin table
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 x 32
     - 2
     - 685.49 x 219.77
     - 1 per partition
   * - next table
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 512 x 16
     - 1
     - 236.80 x 191.34
     - 1 per partition
   * - group buckets
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 256 x 32
     - 2
     - 702.83 x 136.97
     - 2 at the top (bits 31:0 and 63:32)

This gives 3 x 4 + 2 = 14 SRAMs. The bin word uses 28 of 32 bits and the next word 9 of 16. With 64 bins per class
the bin table uses 256 of its 512 words.

Memory port budget
~~~~~~~~~~~~~~~~~~

The three partition memories follow a four-cycle slot wheel locked to the decision loop and to the port's shaper
slot. Per decision they carry:

.. list-table::
   :header-rows: 1

   * - Memory
     - Accesses per decision (4 cycles)
     - Used
   * - flow table, 1 port
     - dequeue read, verdict write-back, one report, refresh or configuration read and its write-back
     - 4 of 4
   * - bin table, 2 ports
     - dequeue, report insert, requeue insert and configuration access, each one read and one write
     - 8 of 8
   * - next table, 1 port
     - dequeue read, two insert writes, one configuration access
     - 4 of 4

Reports, refreshes and configuration accesses share the report slot pair. A refresh falls due once every 28 cycles
(seven wheels), gives way once to a waiting report and then takes the next wheel's slot. The sustained workload uses
two flow-table slots per decision, so reports still flow at one per four cycles apart from the refresh slots. Every
read takes two cycles, since the address is registered into the macro and the data are registered at its edge. The
bin lists therefore keep the bin, new head, new tail and new count of each open access in flops, and a later access
to the same bin takes them in place of the SRAM data. "Pipelines" gives the slot tables and the outcome of each
meeting.

The group memories carry one candidate or configuration access per cycle, a read on port A and, for a pass or a
write, a write on port B four cycles later. Port B refreshes groups in its other cycles.

Decision loop
-------------

A dequeue is an eight-cycle pipeline, and a new one starts every four cycles. Every SRAM input comes from a flop and
every read is captured in a flop at the macro, and each access has a fixed phase of the wheel ("Pipelines", section
"The wheel"). The next-pointer read therefore waits for the head to leave the forwarding store, and the bin write
waits for the next pointer and for the dequeue's write slot on port B, which stretches the plan's six cycles to eight.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Step
   * - D0
     - 0
     - find-first and weighted class choice over the eligible occupied bins, chosen bin registered
   * - D1
     - 1
     - bin-table read
   * - D2
     - 2
     - head and count captured
   * - D3
     - 3
     - newest word taken from the forwarding store, count compared with one, occupancy bit cleared
   * - D4
     - 0
     - next-table and flow-table reads, and the next dequeue's find-first, which sees the cleared bit
   * - D5
     - 1
     - next pointer and flow word captured, and the next dequeue's bin read
   * - D6
     - 2
     - new head resolved, candidate decided and its size committed, in-flight entry filled
   * - D7
     - 3
     - new head and count written to the bin table

The next dequeue's bin read in D5 comes before this one's write in D7, so in its own D3 it takes head and count from
the forwarding store, where the head was resolved in D6. The candidate register is loaded in D8 and the verdict is
used in D14, in phase 2 of the third wheel. A decision
starts only when the port is enabled, an eligible bin is occupied, the grant FIFO has a free entry after every
candidate in flight, and the frame being built has at least one uncommitted quantum. The loop holds while either
side of the grant FIFO is in reset.

Grant FIFO depth
~~~~~~~~~~~~~~~~

A FIFO credit is taken when a decision starts and returned at its write-back. The entry then stays in use until the
framer side has read it and the read pointer is back in ``clk_core``. That is 15 cycles from D0 to the FIFO write,
three ``clk_pon`` edges (about two core cycles) to ``grant_valid``, and about three core cycles for the read pointer,
in all about 20 core cycles. At one decision every four cycles this holds five to six credits, so eight entries
sustain the loop with ``grant_ready`` high. The workload run measures 4,857 cycles for a full frame, so no wheel is
lost to a missing credit.

Idle-flow latency
~~~~~~~~~~~~~~~~~

A report that makes an idle, due flow queued bypasses the bins when no decision owns the port's next shaper slot.
Cycle ``n`` below ends ``n`` ``clk_core`` edges after the edge at which the report leaves the intake FIFO. The table
shows the worst case, in which the report waits three cycles for phase 1 of the wheel.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1 to 3
     - wait for phase 1
   * - 4
     - report popped in phase 1, flow-table address registered
   * - 5
     - flow-table read
   * - 6
     - flow word captured and compared with the in-flight entries
   * - 7
     - ``tat`` raised, bypass decided, size clipped and committed, candidate register loaded
   * - 8
     - candidate on ``shaper_req_*``, two cycles after ``slot_strobe``
   * - 9
     - group shaper stage 0, group-memory read
   * - 10
     - stage 1, bucket captured
   * - 11
     - stage 2, compare and verdict, product reduced
   * - 12
     - verdict on ``shaper_rsp_*``, four cycles after the candidate, and the debit added in stage 3
   * - 13
     - verdict registered in the partition, start allocated, grant written into the grant FIFO

The grant therefore enters the grant FIFO 10 to 13 cycles after the report leaves the intake FIFO, depending on the
phase. A refresh that has already given way once to an earlier report takes the slot first and adds one wheel, which
gives 17 cycles. The bound of 18 holds on a port with no configuration access pending. An access to the port takes
the report slot in turn, and a group-table access that withholds the port's strobe sends the flow through its bin.
A queued flow takes the full path through the bins and is not bound by this figure. The bench's latency run
measures at most 13 cycles.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The kit's slow Liberty (1.08 V, 125 C) gives the clock-to-output below. The range covers the whole table (clock slew
0.008 to 0.595 ns, load 0.8 to 64 fF). The budget is read at 0.15 ns of clock slew and 30 fF, a flop beside the macro
with its wire. The 5% late derate applies to the clock-to-output, 0.26 ns of uncertainty is taken off the 8.51 ns
period, and the capturing scan flop (``sg13g2_sdfrbpq_1``) needs about 0.35 ns of setup at these slews.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock-to-output, range (ns)
     - At 0.15 ns, 30 fF (ns)
     - Derated (ns)
     - Left of 8.25 ns
     - Left after setup
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 6.31 to 6.73
     - 6.53
     - 6.86
     - 1.39
     - 1.04
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6.45 to 6.86
     - 6.67
     - 7.00
     - 1.25
     - 0.90
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 6.14 to 6.56
     - 6.37
     - 6.68
     - 1.57
     - 1.22
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 5.15 to 5.57
     - 5.38
     - 5.65
     - 2.60
     - 2.25

The planning range of 6.3 to 6.9 ns leaves 8.25 - 1.05 x 6.9 = 1.00 ns to 8.25 - 1.05 x 6.3 = 1.64 ns. At the
table's worst point (0.595 ns of clock slew, 64 fF) the bin table leaves 0.69 ns after setup. The partition memories
therefore have room for a flop at the macro edge but not for logic, so read data are registered directly at the
macro with no gate before the first flop, and every read takes two cycles. The group memories leave 2.25 ns but keep
the same rule. Address, data, mask and enables come straight from flops. A data output may carry at most 64 fF
(the macros' ``max_capacitance``), and the clock pin needs a pulse of at least 0.4 ns.

SRAM inputs
~~~~~~~~~~~

The same Liberty gives these input constraints, read at 0.107 ns on both the clock and the input.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup (ns)
     - Hold (ns)
     - Hold at the table's worst point (ns)
   * - address, all four macros
     - -0.73
     - 0.85
     - 1.38
   * - data and mask, 512x64
     - -0.88
     - 0.99
     - 1.22
   * - data and mask, 512x32 and 256x32
     - -0.86
     - 0.98
     - 1.20
   * - data and mask, 512x16
     - -0.56
     - 0.68
     - 0.90
   * - ``MEN``, ``WEN``, ``REN``
     - 0.45
     - 0.41
     - 0.94

A scan flop's clock-to-output at the slow corner is about 0.30 ns into a small load, or 0.285 ns after the 5% early
derate. With 0.05 ns of hold uncertainty an address input needs 0.85 + 0.05 - 0.285 = 0.61 ns of added delay and a
data or mask input 0.99 + 0.05 - 0.285 = 0.76 ns. One ``sg13g2_dlygate4sd3_1`` gives 0.54 to 0.66 ns at the slow
corner. The negative setup times leave more than 7 ns of setup slack on these paths, so the delay costs nothing.
The enables need about 0.18 ns. At the fast corner the macros need about 0.34 ns of hold at the same slews, the flop
gives 0.12 ns and one delay cell 0.24 to 0.29 ns, so the delay chosen for the slow corner covers the fast one with
little to spare, and hold repair settles the rest at both corners. The partition has 336 driven SRAM inputs (140 on
the flow table, 152 on the bin table, 44 on the next table).

Partition to top
~~~~~~~~~~~~~~~~

Every signal between a partition and the top is registered on both sides, and no combinational path crosses the
boundary. Each direction takes one cycle. The partition's SDC gives 70% of the period (5.96 ns) to the top as input
and output delay on these ports.

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
     - Used
     - Left
   * - partition, launch to pin
     - 8.51 x 0.30 - 0.26 = 2.29 ns
     - flop 0.44 ns (derated, 30 fF) and output buffer with its wire, about 0.3 ns
     - about 1.5 ns
   * - top, pin to capture
     - 5.96 - 0.26 - 0.35 (setup) = 5.35 ns
     - 3.1 mm of repeated wire at 0.5 ns/mm, derated, 1.63 ns
     - 3.72 ns

The longest run, from an end partition's notch to the shaper, is 2.8 to 3.1 mm. At 0.3 to 0.5 ns/mm of repeated
wire that is 0.84 to 1.55 ns. The top's margin also covers the clock arrival difference between a partition's
registers and the top's, which the clock plan below keeps small. The same figures hold in the other direction.

At 128 bins the end partitions lie further from the group shaper. The centre of the centre region moves 226.80 um
east (from 3,447.36 to 3,674.16 um) and the east edge of ``u_port0``'s north-east notch 90.72 um (to 1,343.04 um), so
the run from an end partition's notch grows by 0.14 to 0.23 mm to 2.9 to 3.3 mm. At the same 0.53 ns/mm, derated,
3.3 mm takes 1.75 ns and leaves the top 3.60 ns of its 5.35 ns. The partition's own share does not change, since its
registers stay beside its pins. The split therefore stays at 70% of the period for the top and 30% for the partition
at both settings, and the derivative's partition configuration keeps the release's port budgets.

Framer and configuration links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer ports leave 6.43 - 2.6 - 0.19 = 3.64 ns from pin to the first register and 6.43 - 2.9 - 0.19 = 3.34 ns
from the last register to the pin. At the top each of these ports meets one buffer in the 30.24 um south gap, placed
in the column of its partition pin, so the link is one short vertical run. The partition is closed against 2.8 ns in
and 3.1 ns out, which leaves the top 0.2 ns for the buffer and the run, and it closes hold on these ports itself,
with 0.25 ns to spare on inputs and 0.4 ns on outputs, so that the gap holds no delay cell. The configuration ports
leave 8.51 - 3.8 - 0.26 = 4.45 ns in and 8.51 - 3.4 - 0.26 = 4.85 ns out, and are registered under the ``cfg_*``
pins at the north edge of the centre region.

Scheduling rules
----------------

These rules come from the second review and from the model checking and budget work that followed. "Interface"
states each of them, and this section gives their reasons.

Time
   ``now`` is a free-running count of ``clk_core`` cycles in each level, started at zero when the core reset ends and
   never realigned. All bucket times and deadlines are taken from it. ``pon_frame_sync`` realigns only the frame phase,
   so a realignment never moves bucket time backwards or refills a bucket.

Reset assertion
   Internal resets are asserted synchronously in each domain. SRAM enables drop one cycle before the logic is
   cleared, so a write to a retained SRAM is never cut and no live output glitches.

Backlog and outstanding count
   The flow word holds the backlog, the outstanding count (quanta granted for one frame) and that frame's number
   modulo 4 as its tag. A grant for the tag's frame adds to the count, and a grant for another frame replaces it. A
   report is judged by the frame ``f`` current when its new word is formed. It can have been received in ``f - 1``,
   ``f`` or, just before the port's frame start, ``f + 1``, so it reflects every grant of ``f - 2`` and earlier and
   possibly none of ``f - 1`` to ``f + 1``. A report therefore sets the backlog only when the count is zero or stale
   (tag ``f - 2``), and it is otherwise ignored. Nothing is subtracted from a report, so the backlog never counts a
   grant that the ONU has used and never includes one that it has not. Every access clears a stale count, refresh
   included, and every flow is refreshed within 14,340 cycles.

   The rule needs three things outside the flow word. The framer transfers every report within one frame boundary
   of its reception, and within 125 us of the next frame's start, and drops a grant that reaches it after its frame
   has started. At a relock (a ``pon_frame_sync`` pulse more than 16 cycles after a frame start that the local count
   made) the framer discards every grant that it holds and has not yet placed, takes its frame numbers from the
   grants' frame field from then on, and drops a report received before the relock that it cannot transfer 128
   cycles of ``clk_pon`` ahead of the pulse, since the port's count advances twice there and the framer's once. The
   sweep after a core reset writes a count of 1 tagged with the frame being built, so that grants formed before the
   reset block the reports until they are reflected.

   A grant for frame ``g`` blocks the reports judged in ``g - 1`` to ``g + 1``. A flow that reports every frame on a
   port that grants each backlog in its frame is granted every quantum within six frames of its arrival, or seven
   when a report is judged before the port's frame start. A backlogged flow is served at its mean rate in bursts
   every third frame, and a rate-limited flow reaches its rate only when ``tau`` covers about two frames, since it is
   granted nothing in the two frames after each grant. "Design review" lists the cases behind these figures (rows
   C7, M4 to M6 and V1 to V27).

Bucket times
   Flow and group buckets are GCRA theoretical arrival times, kept modulo 2\ :sup:`18` cycles (flows) and
   2\ :sup:`20` cycles in 1/16-cycle units (groups). A flow refresh falls due every 28 cycles and visits the 512
   flows in turn, so a flow is refreshed within 512 x 28 + 4 = 14,340 cycles. Every access raises ``tat`` to at
   least ``now - tau``, so an idle flow's ``tat`` lags ``now`` by at most 65,535 + 14,340 = 79,875 cycles. A flow is
   sent when its deadline lies in the slot of ``now``, up to 1,023 cycles ahead, and the product ``I * s`` saturates
   at 64,512 (2\ :sup:`16` - 2\ :sup:`10`), so ``tat`` leads ``now`` by at most 1,023 + 65,535 + 64,512 = 131,070
   cycles.

   Every flow time that is compared lies within 131,070 cycles of ``now``: ``tat``, ``now - tau``, ``now + tau``,
   the end of the slot of ``now`` plus ``tau`` (at most 66,558 ahead), ``now + defer_delay`` and the deadline
   ``tat - tau`` of a raised ``tat`` (at most 2 x 65,535 = 131,070 behind). Two of them that are compared can lie
   up to 131,070 + 65,535 = 196,605 cycles apart (a leading ``tat`` against ``now - tau``), which no signed
   difference modulo 2\ :sup:`18` resolves. A compare of two flow times
   therefore takes the side of ``now`` of each first, and their signed difference only when both lie on the same
   side, where it is at most 131,070. A deadline is placed against its class's service pointer, which is never
   ahead of ``now`` and lags it by less than two turns of the bins (131,072 cycles). A pointer stays on a bin
   that no decision takes from, as it does while the port is stopped, its ``clk_pon`` reset is held or its framer
   holds ``grant_ready`` low. So once its lag has reached two turns less a slot, its next move (every four cycles)
   takes it one turn further, keeping its bin. No occupied bin lies more than a turn less a slot past the pointer, so every one is
   still eligible after that move, and the pointer's slot lags the slot of ``now`` by at most
   2 x ``BINS_PER_CLASS`` - 1. A flow is sent at most 1,023 cycles before its deadline, so a deadline leads
   ``now`` by at most 1,023 + 64,512 = 65,535 cycles. A deadline at or after ``now`` is therefore never before the
   pointer and less than 65,535 + 131,072 cycles past it, inside the four turns of the slot count. The slot of a
   deadline behind ``now`` (by at most 131,070 cycles) lies at most 2 x ``BINS_PER_CLASS`` slots before the
   pointer's and less than that after it, inside the signed range of the slot count. These bounds hold for every
   ``tau`` from 0 to 65,535 and for a stop of any length.

   A group passes only while ``tat - tau <= now``, and a pass adds at most 2\ :sup:`18` cycles, so a group's
   ``tat`` leads ``now`` by at most 65,535 + 262,144 = 327,679 cycles, inside the window of 524,288. Port B
   refreshes every group within a frame, so its ``tat`` lags by at most ``tau`` and one frame.

Grant size
   A decision starts when one quantum of the frame being built is uncommitted. When the dequeued flow's word is read,
   the size is clipped to the backlog, the port's maximum grant and the uncommitted room, and that size is committed
   at once. A defer returns the room and the FIFO credit. A decision whose dequeue follows a candidate that has just
   committed the last uncommitted quantum takes no flow. It leaves its bin as it was, returns its FIFO credit and is
   not counted in the class rotation. A candidate that holds the room until it is deferred, about 16 cycles,
   therefore costs no other flow its place, and a group whose bucket is spent does not stop the port from granting
   other groups' flows while the frame has room.

Slot ownership
   A decision owns its shaper slot and its write-back slot whether or not it sends a candidate. An idle flow made
   queued by a report goes straight to the shaper only in a wheel that has its strobe and whose slot no decision
   owns, and only when two FIFO credits and frame room are free. Otherwise it is inserted into its bin.

Floorplan
---------

Heights are multiples of 15.12 um (four rows of 3.78 um, nine reserved-track windows of 1.68 um), and x positions
lie on the 0.48 um site and track grid. Routing tracks on Metal1 to Metal5 are 0.48 um apart in x and 0.42 um in y,
counted from the die origin at both levels.

Partition
~~~~~~~~~

The outline is the smallest 1.2:1 rectangle, with its height in steps of 15.12 um, that holds the three memories
with their 20 um halos and in which the standard cells fill at most 48% of the core area left free by the memories
and halos. The core lies one row (3.78 um) inside the outline at the north and south and ten sites (4.80 um) at the
east and west. Cell area is counted from the first synthesis, with each flop at the area of its scan twin, since the
scan stage swaps them before placement. Padding for rule 2 is not counted as cell area.

The halos count on the sides of each memory that face the core, since the other sides lie on the core edge. The
20 um gap between the bin and next tables is the bin table's east halo.

.. list-table::
   :header-rows: 1

   * - Memory
     - LEF size (um)
     - Area (um\ :sup:`2`)
     - With halos (um)
     - Area with halos (um\ :sup:`2`)
   * - flow table
     - 784.48 x 191.34
     - 150,102
     - 804.48 x 211.34
     - 170,019
   * - bin table
     - 685.49 x 219.77
     - 150,650
     - 705.49 x 239.77
     - 169,155
   * - next table
     - 236.80 x 191.34
     - 45,309
     - 256.80 x 211.34
     - 54,272
   * - total
     -
     - 346,062
     -
     - 393,446

The plan's first estimate was 1,124.64 x 937.44 um, which holds about 308,800 um\ :sup:`2` of cells at 48%. The RTL
at its freeze (see the README) synthesizes to 19,982 partition cells and 366,688 um\ :sup:`2` of cell area at
scan-flop size, counted without the fanout buffers that ABC inserts, since the floorplan removes them and placement
repairs the nets again. These figures are from the synthesis of the partition's third pass.

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Core (um)
     - Rows free of memories and halos (um\ :sup:`2`)
     - Utilization
   * - chosen, 66 steps of 15.12 um
     - 1,197.12 x 997.92
     - 1,187.52 x 990.36
     - 780,722
     - 47.0%
   * - one step smaller
     - 1,179.36 x 982.80
     - 1,169.76 x 975.24
     - 745,446
     - 49.2%

The flow settings hold the outline at 1,197.12 x 997.92 um, so a new synthesis cannot move it, and the floorplan
script reports the outline that the synthesis would fit beside it. The placed database of the run record "Partition
placement at 64 bins" rests on the SRAMs' abstract and timing views, so the figures below are from placement and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure, from placement
     - Value
   * - instances after scan, tie cells and setup repair
     - 22,849
   * - cell area
     - 378,056 um\ :sup:`2`, 50.7% of the free rows
   * - static IR drop at 1.08 V
     - 0.37% on VDD and 0.34% on VSS, against 1.5%

The derivative's outline follows the same rule from its own synthesis at commit e010476: 457,280 um\ :sup:`2` of
cells at scan-flop size, without the ABC buffers. Its settings hold the outline at 1,287.84 x 1,073.52 um. The
memories and their places are those of the release, so the memory table and the halos above hold for both. The
logic band and both notches are 90.72 um wider, so the north-east notch is 473.76 um wide and the south-east notch
315.84 um.

.. list-table::
   :header-rows: 1

   * - Outline at 128 bins
     - Size (um)
     - Core (um)
     - Rows free of memories and halos (um\ :sup:`2`)
     - Utilization
   * - chosen, 71 steps of 15.12 um
     - 1,287.84 x 1,073.52
     - 1,278.24 x 1,065.96
     - 967,202
     - 47.3%
   * - one step smaller
     - 1,270.08 x 1,058.40
     - 1,260.48 x 1,050.84
     - 929,212
     - 49.2%

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation or content
   * - flow table
     - north-west corner of the core
     - R0, pins facing south
   * - bin table
     - south-west corner of the core
     - MX, pins facing north
   * - next table
     - east of the bin table, 20 um apart, at the south edge
     - MX, pins facing north
   * - north-east notch, 383.04 um wide
     - east of the flow table and its halo
     - top-side pins and the shaper link registers
   * - south-east notch, 225.12 um wide
     - east of the next table and its halo
     - framer pins
   * - logic band, 539.25 um tall
     - between the northern and southern memories and their halos
     - flow pipeline under the flow table, bin lists over the bin and next tables, bitmap and find-first at the centre
   * - crossing FIFOs
     - east column of the logic band, from the south-east notch upward
     - with the report intake and the grant former beside them

The two crossing FIFOs are about 53,000 um\ :sup:`2` of cells, so they need about 110,000 um\ :sup:`2` of core at
48%, against about 44,000 um\ :sup:`2` in the south-east notch. The gap between the two southern memories carries a
placement blockage.

The north edge carries 202 pins (6 clock, reset and test, 10 scan, 77 configuration request, 67 configuration
response, 1 slot strobe, 29 candidate, 2 verdict, 10 time). On Metal4 at two tracks (0.96 um) apart they need 194 um
of the 350.08 um between the flow table's halo and the east halo. The south edge carries 76 framer pins, which need
73 um of the 192.16 um between the next table's halo and the east halo.

Top
~~~

The top's floorplan script derives the top from the partition outline. Its height is the partition's plus the
30.24 um south gap and the 120.96 um north channel, rounded up to a 15.12 um step, and its width is six times that.
With the partition at 1,197.12 x 997.92 um the top is 6,894.72 x 1,149.12 um. From west to east it holds a 60 um
margin for the clock, reset and scan pins, ``u_port0`` and ``u_port1`` (R0) with a 39.84 um plain channel, the
centre region (1,906.56 um), ``u_port2`` and ``u_port3`` (MY, so that their notches face the centre) with a
39.84 um channel, and a 60 um margin. The partitions sit 30.24 um above the south edge, which leaves four rows
under each partition for the 76 framer port buffers.

.. list-table::
   :header-rows: 1

   * - Object
     - x origin (um)
     - Derivation
   * - ``u_port0``
     - 60.00
     - west margin
   * - ``u_port1``
     - 1,296.96
     - 60.00 + 1,197.12 + 39.84
   * - centre region
     - 2,494.08
     - 1,296.96 + 1,197.12
   * - ``u_port2``
     - 4,400.64
     - 6,894.72 - 60.00 - 2 x 1,197.12 - 39.84
   * - ``u_port3``
     - 5,637.60
     - 4,400.64 + 1,197.12 + 39.84
   * - east margin
     - 6,834.72
     - 5,637.60 + 1,197.12, then 60.00 to 6,894.72

At 128 bins the same rules give a top of 7,348.32 x 1,224.72 um: 30.24 + 1,073.52 + 120.96 = 1,224.72 um, exactly
81 steps, and six times that. The channels, margins, south gap and north channel are those of the release, and the
centre region is 1,997.28 um wide. The group memories sit at x = 2,951.04 and 3,694.08 um, which leaves about 276 um
at each side.

.. list-table::
   :header-rows: 1

   * - Object at 128 bins
     - x origin (um)
     - Derivation
   * - ``u_port0``
     - 60.00
     - west margin
   * - ``u_port1``
     - 1,387.68
     - 60.00 + 1,287.84 + 39.84
   * - centre region
     - 2,675.52
     - 1,387.68 + 1,287.84
   * - ``u_port2``
     - 4,672.80
     - 7,348.32 - 60.00 - 2 x 1,287.84 - 39.84
   * - ``u_port3``
     - 6,000.48
     - 4,672.80 + 1,287.84 + 39.84
   * - east margin
     - 7,288.32
     - 6,000.48 + 1,287.84, then 60.00 to 7,348.32

The channels are 39.84 um (83 tracks of 0.48 um) rather than 40 um, so that all origins lie on the site and track
grid. The partition height and the 30.24 um offset are multiples of 1.68 um, so the partitions' reserved Metal5
tracks line up with the top's.

The north channel runs the whole length above the partitions and is 1,149.12 - 30.24 - 997.92 = 120.96 um tall
(32 rows). It holds 288 horizontal tracks on each of Metal3 and Metal5 at 0.42 um, of which Metal5 keeps 72 free
for the chip, and Metal4 and Metal2 cross it vertically. It carries the buses of ``u_port0`` and ``u_port3`` over
their neighbours (186 signals each), with repeater rows, the clock trunks, resets, test controls and the scan chains
between partitions. Over ``u_port1`` that is about 206 signals against 504 horizontal signal tracks, or 432 if
the top's Metal5 straps fill a third of the reserved-track windows.

In the centre region the two group memories sit side by side at the south, 40.32 um apart and pins facing north,
1,445.98 um wide in all, which leaves about 220 um at each side. The shaper logic, the configuration decoder under
the ``cfg_*`` pins and the time base sit above them. The end partitions' notches are 2.2 to 2.5 mm from the shaper in
x, and 2.8 to 3.1 mm of route, which one registered cycle each way covers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Top ports
     - Count
   * - west
     - ``clk_core``, ``clk_pon``, ``rst_core_n``, ``rst_pon_n``, ``test_mode``, ``scan_en``, ``scan_in[4:0]``,
       ``scan_out[4:0]``
     - 16
   * - north, centre region
     - ``cfg_in_*``, ``cfg_out_*``
     - 70
   * - south, inside the span of ``u_port<n>``
     - ``pon<n>_report_*``, ``pon<n>_grant_*``
     - 76 for each port
   * - south, centre region
     - ``pon_frame_sync``
     - 1

Clocks
------

Each clock enters at the west end and runs as a trunk along the north channel to a root in the centre region. The
root drives balanced branches to the four partition clock pins and to the top's own tree. The end partitions' pins
lie about 2.2 mm from the root and the inner ones about 1.0 mm, so the branches are balanced on delay, not length.
Each branch's target is the top registers' insertion delay less the partition's internal insertion delay, as the
partition's timing views give it. The views are written one corner per session, since a session with several
corners loaded gives the fast view the slow clock-to-output. The kit's fanout limit of 8 applies to clock nets, so
leaf clusters hold at most eight sinks.

Clock nets from the pin through the root to the inputs of the last buffer level use a non-default rule of double
width and spacing, restricted to Metal4 and Metal5. Only the pin access at each buffer uses lower layers. Metal5
clock wires keep off the reserved tracks like all other shapes.

Power
-----

The grid runs on Metal5 and TopMetal1 in the partition, whose supply pins are on TopMetal1. The top adds TopMetal2
and feeds each partition from it through a macro grid that only connects to the partition's TopMetal1 pins. The
static IR drop of 3% of 1.2 V (36 mV) is shared out as 18 mV (1.5%) in the partition and 18 mV (1.5%) in the top,
since the drops of the two levels add.

Metal5 runs horizontally along the block's length with a pitch of 0.42 um from the die origin. Every fourth track
(every 1.68 um, starting at y = 0) stays free of signal, clock and power shapes over the whole outline at both
levels. Routing blockages as wide as a minimum wire (0.20 um) keep them free. Metal fill, where added, keeps off them
too.

Standard-cell rails lie every 3.78 um, which is 2.25 reserved-track windows, so their positions repeat every four
rows. With the rows starting on the 0.42 um track grid, one rail in four lies on a reserved track, half lie 0.42 um
from one, and a quarter lie midway (0.84 um) between two. The rails on reserved tracks and the midway rails belong
to one net, and the rails 0.42 um from a reserved track to the other. A via stack to Metal5 needs 0.20 um of Metal5
over the rail (a 0.19 um Via4 cut with 0.005 um of enclosure across the strap), and the rails are 0.44 um wide.

Metal5 straps are at most 0.9 um wide and centred between two reserved tracks. A 0.9 um strap leaves
0.84 - 0.45 - 0.10 = 0.29 um to a minimum wire on a reserved track, against the 0.24 um that Metal5 needs beside a
wire of 0.39 um or more. A 1.0 um strap would leave exactly 0.24 um. A strap centred in the window of a midway rail
covers that rail. One centred in the window of a rail 0.42 um from a reserved track overlaps it by 0.25 um, enough
for a stack. A rail on a reserved track has no Metal5 above it, so it is tied through Metal2 to the rails of its net
two rows away, which lie midway. The Metal5 straps cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``), which the macros have only on Metal4, and connect up to TopMetal1, which carries the current. The IR
analysis sets the strap pitch, in multiples of 15.12 um.

Metal5 must hold 35% to 60% metal density in each 200 um window. The reserved quarter stays empty, so straps,
signals and fill share the other three quarters.

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Requirement
     - How the flow meets it
   * - 1
     - clock nets from the root to the last buffer level's inputs route at least 90% of their length on Metal4 and
       Metal5
     - non-default rule and layer range Metal4 to Metal5 on the trunk, the branches and every net up to the last
       buffer level, set before clock tree synthesis and kept through routing and ECOs
   * - 2
     - every flop, clock gate and cell with five or more signal pins keeps one free site on each side in its row
     - placement padding of one site (0.48 um) on each side of those masters, set before every legalization
       (global and detailed placement, clock tree, repair, ECO)
   * - 3
     - one Metal5 track in four stays free of block signal, clock and power shapes across the whole outline
     - routing blockages on the tracks at y = 1.68 k um at both levels, straps centred between them, partitions on the
       15.12 um grid so that their tracks line up with the top's

The project's rule check reads the routed databases of both levels and reports each rule's violation count and the
clock trunk share. The job is done when all three counts are zero and the share is at least 90%.

Antennas
--------

The top reads each partition as an abstract that carries no antenna values, so the top's antenna repair cannot see
the gate behind a partition input or the driver behind a partition output, and sign-off's antenna check does not
see them either. The top's flow places a diode beside every partition input on the north edge and beside every gate
that a north-edge output drives. The framer links cross only the south gap to their port buffers and get no diode,
so their wires are judged in the layout alone.

The top's flow also places a diode beside every memory input that logic drives, just outside the memory's halo, once
the last ECO buffer is in. The flow's antenna check judges a memory input against the limit with a diode whenever
its driver is on the net, even where only a higher metal joins that driver to a lower layer's wire, so a long
Metal3 run into a memory input can pass the flow and fail the strict check below.

``make antenna-strict LEVEL=upstream_shaper`` runs a stricter copy of the kit's antenna deck, made at run time, on
the level's merged GDS (``build/LEVEL/6_final.gds``), in which each partition's layout has replaced its abstract.
The kit's deck takes any diffusion on a net as its protection diode and then judges the net against the limit with a
diode, even where that diffusion is a partition's driver that only a higher metal joins. The copy counts a layer's
area on a net unless a diffusion is joined at or below that layer, and judges every net against the limits without a
diode (cumulative metal ratio 200, cumulative via ratio 20). Each marker is one gate shape of a net at one layer,
and a marker inside a cell stands once for all of the cell's placements. A cumulative metal ratio of up to 220 may
stand, as the closing notes of the sign-off command (``signoff help closing``, section "ihp-sg13g2") allow, so those
markers are counted apart. Any other marker fails the check, and so does a missing GDS or report, a failed run, or a
kit deck that one of the copy's substitutions no longer changes. The report lists the markers of each rule and the
worst ratio.

``make selftest`` builds a kit inverter with 500 um of Metal2 and Metal3 on its input. With no driver on the wire
the check fails at a ratio of 828.7. With a driver that joins the wire on Metal3 only, which the kit's deck passes,
it fails at 414.6 on Metal2. The inverter without the wire passes, and so does the wire with the kit's antenna diode
joined on Metal1.

Scan
----

Every flop is a scan flop, and each chain stays in one clock domain. A partition has four ``clk_core`` chains
(``scan_in[3:0]`` to ``scan_out[3:0]``) and one ``clk_pon`` chain (``scan_in[4]`` to ``scan_out[4]``). The scan
ports stand in the partition's RTL with outputs tied low, and the flow stitches the chains by location after global
placement. The top joins the matching chains of its flops and of the four partitions, from ``u_port3`` in the east
to ``u_port0`` in the west, into five top-level chains, which so end a millimetre from the scan ports. A lockup
latch (``sg13g2_dllrq_1``, reset tied high) stands at the scan output of each partition but the last, clocked by
that partition's own clock branch. It closes on the edge that launches the partition's last bit and opens while the
clock is low, so that it holds the bit over any skew to the next partition's branch, and the run to the next
partition has half the 40 ns shift period. Each partition scan input takes its bit through an AND with ``scan_en``, so that
in functional mode the pin holds the constant 0 that the top's RTL ties it to. No chain ends on the first stage of a
synchronizer. Scan ports take 25% of the 40 ns shift period. At 64 bins the
partition's chains hold 759, 760, 759 and 760 flops on ``clk_core`` and 239 on ``clk_pon``, as stitched after
placement in the run "Partition placement at 64 bins".

A shift simulation through each chain and a four-state reset simulation, in which no control output is unknown
after reset, are checks of the project.

Testbench figures
-----------------

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Target
     - Measured
   * - ``FIGURE frame_cycles N``
     - core cycles for the busiest port to grant 1,215 one-quantum grants, first decision to last, in the sustained
       workload (all four ports busy, no defer, no configuration access)
     - at most 4,860
     - 4,857
   * - ``FIGURE grant_latency_cycles N``
     - worst core cycles from an idle flow's report leaving the intake FIFO to its grant entering the grant FIFO, on
       an otherwise idle port, with reports at every phase of the wheel and of the refresh
     - at most 18
     - 13, an upper bound

The first decision is at cycle 0 and the 1,215th at cycle 4,856, so the workload leaves three cycles of slack and
must have no defer and no configuration access. The measured figures are from the bench's ``workload`` and
``latency`` runs on RTL at 64 bins. The bench counts the latency at the framer links through the crossings' edge
counts, so its figure can only exceed the specification's.
