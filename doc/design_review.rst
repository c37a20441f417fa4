Design review
=============

The plan was checked against the requirements before design work, in two reviews. Each row below is
a fault shown by a failing case, with its severity, the fix or the reason for none, and the run that covers it. Rows
R1 to R11 come from the first review and S1 to S6 from the second. Rows C1 to C7 come from recomputing the budgets
while writing "Specification", rows M1 to M3 are the counterexamples of "Model checking of flow ownership", and
rows L1 to L8 come from the layout passes and their sign-off runs.
"Interface" and "Specification" state every fix.

A bench run is named by its plusarg (``test=NAME``). "Passed" means that the run gave ``BENCH PASS`` in the sign-off
bench at commit 8ff9a98, where all ten runs passed, with ``idle_refill`` at ``+idle_cycles=1000``. The full-length
idle of ``idle_refill`` runs in CI through ``scripts/long_bench.sh``. Both flow-ownership models passed ``make model``
at the same commit. Rows that need a layout name the run record in ``runs/`` that covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A bin holds A then B. The first dequeue reads the bin in cycle 1 and writes head B in cycle 5. A second
       dequeue of the same bin reads it in cycle 5 on the other port and still gets head A, so A is granted twice and
       the count drifts.
     - serious
     - Dequeue is a pipelined read-modify-write started every four cycles (eight cycles in the RTL), with the bit
       cleared in its fourth cycle. A forwarding store gives the newest head, tail and count of every open bin access
       to later accesses of the same bin.
     - test=one_bin (64 flows of a port in one bin), and in every run the RTL assertion that a dequeue never returns
       a flow in flight or an empty bin. Passed.
   * - R2
     - A report reads queued flow F, a dequeue takes F into the in-flight buffer, the report writes backlog 20, and the
       verdict writes the buffered word back as idle, losing 18 quanta. In the other order F is written as in flight
       after its entry is freed and is never scheduled again.
     - serious
     - One writer for each field, bit-masked writes, a flow-index compare with forwarding in both directions between a
       waiting access and the dequeue and verdict slots, the state decided at write time, and an entry freed only
       after its write-back slot.
     - test=meetings (reports and configuration writes on a busy flow at random phases), M2. Passed.
   * - R3
     - Flow 9 is queued in bin 20 when ``rst_core_n`` pulses. The bitmap clears but the flow word still says queued, so
       later reports never insert flow 9 again.
     - serious
     - After release a bit-masked sweep makes every flow idle, every bin empty and every group current, keeping the
       configuration fields. ``report_ready`` and ``cfg_in_ready`` stay low until it ends.
     - test=reset_core (core reset in mid-traffic, flows reported again and granted, an access in the first cycle
       after the sweep). Passed.
   * - R4
     - With ``pon0_grant_ready`` low near a frame end, or with ``rst_pon_n`` alone, the eight FIFO entries fill in 32
       cycles. Every later pass debits its group and backlog and is then dropped, or overlaps a start time.
     - serious
     - A decision starts only with a FIFO credit and frame room after everything in flight. A defer returns both, and
       the loop holds while either FIFO side is in reset.
     - test=reset_pon, test=workload (frame filled to 1,215 quanta), test=one_bin (``grant_ready`` held low).
       Passed.
   * - R5
     - The ONU reports 10 and is granted 10, then reports 10 again before using the grant and is granted 10 more. A
       report of 0 while a size-8 grant is in flight makes the backlog wrap.
     - moderate
     - The backlog is the reported quanta less the quanta outstanding, saturated at zero, and the requeue is decided
       on the saturated value. S5 refines the count.
     - test=meetings (repeated reports of an unchanged queue, a report of zero in flight). Passed.
   * - R6
     - A group-7 candidate reads its bucket in cycle t and writes back in t + 3. A configuration write to group 7 in
       t + 1 is overwritten by the stale bucket less the debit.
     - moderate
     - The configuration access runs through the shaper pipeline in its own cycle and enters the forwarding network as
       the newest copy of the group.
     - test=defer (group 7's bucket written under full load and read back). Passed.
   * - R7
     - Port 1 is disabled and software rewrites bin 40 while a deferred flow in flight is queued into bin 40. The flow
       is lost from every list.
     - moderate
     - Stopping holds the intake and the loop, and the stopped status is set only once the pipelines and the in-flight
       buffer are empty. Bin and next writes before then are refused.
     - test=stop (stop under load with a bin write right behind it). Passed.
   * - R8
     - A report misses its flow-table slot by one cycle (3 cycles of wait) and the shaper slot is three cycles away,
       giving 17 cycles. Behind a configuration access it gives 21.
     - moderate
     - The shaper slot follows the report slot at a fixed distance. The 18-cycle bound is stated for a port with no
       configuration access pending. The RTL takes 10 to 13 cycles, 17 behind a refresh.
     - test=latency (28 phases of the refresh period on every port), 13 cycles as an upper bound. Passed.
   * - R9
     - 576 storage bits as padded scan flops with pointers and read muxes are about 53,000 um\ :sup:`2` of cells, or
       110,000 um\ :sup:`2` of core at 48%, against a south-east notch of about 34,000 um\ :sup:`2`.
     - moderate
     - The crossing FIFOs take the east column of the logic band from the notch upward, with the intake and the grant
       former beside them.
     - partition placed in the run "Partition placement at 64 bins", and the floorplan check in CI (halos, channel
       blockage, pin sides, chains) on the stitched partition. Passed.
   * - R10
     - ``u_port1`` at x = 1,224.64 um is 2,551.33 sites from the origin, so every pin of ``u_port1`` and ``u_port2``
       lies 0.16 um off the top's tracks.
     - moderate
     - Channels of 39.84 um (83 sites). The top's floorplan script places the partitions on the site grid and stops
       on a partition width off it.
     - the run "Top placement": every partition origin on the site grid, both plain channels 39.84 um
       (``scripts/targets.py``). Passed. The floorplan check in CI covers the partition only.
   * - R11
     - The plan placed the rails against the reserved tracks wrongly. With the tracks at offset 0, one rail in four
       lies on a reserved track, and a 1.0 um strap centred between reserved tracks leaves exactly the 0.24 um
       wide-metal spacing.
     - moderate
     - Text corrected. Straps are at most 0.9 um (0.29 um of spacing), and rails without a stack are tied through
       Metal2.
     - the run "Partition first full pass": rule 3 clean on 595 reserved tracks (``scripts/rules.py``), ``signoff``
       grid and drc passed on the routed partition. The top is not yet routed.
   * - S1
     - A queued flow dequeued for the port's next shaper slot and an idle flow bypassing the bins both claim that slot.
     - serious
     - A bypass goes only into a shaper slot that no decision owns. Otherwise the flow is inserted into its bin.
     - test=latency (idle reports beside a flow dequeued without pause), M3. Passed.
   * - S2
     - The frame-room check at decision start needs the candidate's size, which is known only once the flow word is
       read.
     - serious
     - A decision starts when one quantum is uncommitted. At the flow-word read the size is clipped to the uncommitted
       room and committed, and a flow left with no room is queued again without a candidate.
     - test=workload (frame filled), test=one_bin (multi-quantum grants against frame room). Passed.
   * - S3
     - ``pon_frame_sync`` arrives early and realigns the frame time base, which moves bucket time backwards and refills
       every bucket.
     - serious
     - A free-running core-cycle counter ``now`` gives all bucket times and deadlines. ``pon_frame_sync`` realigns
       only the frame phase, and a pulse in the first 16 cycles of a frame only moves that frame's start.
     - test=defer (frame syncs 150, 40 and 10 cycles apart with rate-limited flows and groups). Passed.
   * - S4
     - An asynchronous reset assertion lands during a write to a retained SRAM and corrupts the word, and glitches live
       outputs.
     - serious
     - Internal resets are asserted synchronously in each domain, and SRAM enables drop one cycle before the logic is
       cleared.
     - test=reset_core and test=reset_pon (resets in mid-traffic) passed, and the four-state reset simulation
       (``scripts/reset_sim.sh``, both resets together and each alone) found no unknown control output. The
       corruption itself is not visible in an RTL simulation.
   * - S5
     - A report sent before a grant is used leads to a second grant. Read the other way, reports that already reflect
       the grant starve the flow.
     - moderate
     - The flow word keeps one outstanding count with a frame tag, kept for frames ``f - 1`` to ``f + 1``, merged
       for grants of recent frames and stale at ``f + 2`` (M1). Accepted residual: a flow granted in consecutive
       frames has its reports reduced by grants already used, so it is served in bursts every few frames, and its
       ONU queue is deeper than exact counts by frame would give. The 64-bit flow word has no room for three
       counts. C7 shows a worse case of the same rule.
     - test=meetings (repeated reports across frames), test=idle_refill (stale frame). Passed.
   * - S6
     - A flow or group idle long enough has its last-update time wrap, and its bucket then reads as far ahead or
       refilled.
     - moderate
     - A refresh of every flow in the report slot once every 28 cycles and of every group through port B of the group
       memories, which keeps every stored time within the signed compare window (C1 to C3).
     - test=idle_refill (refresh clears a stale count within a frame). Passed. ``scripts/long_bench.sh`` (a flow
       idle for 300,000 cycles, then its full burst) passed at the same commit. An idle group is not run.
   * - C1
     - ``tau`` = 65,535 and a grant whose product ``I * s`` saturates at 65,535. With ``now`` at the start of a slot
       the flow is sent up to one slot early, and its ``tat`` becomes up to ``now + 131,581`` with 128 bins,
       outside the 18-bit window, so it reads as far in the past and the flow is granted again at once.
     - minor
     - Adopted: the product saturates at 64,512 (2\ :sup:`16` - 2\ :sup:`10`). With 64 bins ``tat - now`` is at most
       1,023 + 65,535 + 64,512 = 131,070.
     - No bench run uses ``tau`` = 65,535 with a saturated product. Not covered.
   * - C2
     - The frame tag is kept modulo 4, so a tag three or four frames old reads as recent. A flow reported every fourth
       frame keeps a stale count that is never cleared and is served about half its demand.
     - moderate
     - Superseded by the three-frame rule (M1). Every access clears a stale count, and a refresh every 28 cycles
       visits every flow within 14,340 cycles, less than a frame, so a count is cleared in the frame in which it goes
       stale.
     - test=idle_refill (a report after a whole stale frame, which fails unless a refresh cleared the count). Passed.
   * - C3
     - Groups were refreshed only in unused shaper cycles. With an over-subscribed group on every port no cycle is
       unused, and after 2\ :sup:`19` cycles an idle group's ``tat`` reads as up to 524,288 cycles ahead.
     - moderate
     - Adopted: every cycle without a write-back on port B refreshes one group. Passes are bounded by frame room to
       4 x 1,215 a frame, so port B is free in at least 9,827 cycles of each frame, and every group is refreshed
       within a frame.
     - test=defer (defers on all four ports). A group idle for 2\ :sup:`19` cycles is not run. Not covered.
   * - C4
     - All four ports send a candidate in every cycle and a group-table write arrives. Every shaper cycle carries a
       candidate, so waiting for an unused one starves the write and ``cfg_out`` never answers.
     - moderate
     - Adopted: the top withholds the strobe of the port whose cycle the access takes. That port sends no candidate
       in that wheel and keeps its own phase count.
     - test=defer (group write under full load, read back). Passed.
   * - C5
     - The partition's framer ports carry the top's budgets (2.6 ns in, 2.9 ns out) unchanged. A partition path closed
       at zero slack fails flat timing by the top's port buffer and 15.12 um run, about 0.1 to 0.2 ns.
     - minor
     - Adopted: the partition's constraints in all three modes carry 2.8 ns in and 3.1 ns out, the top's budgets
       plus 0.2 ns for its wiring from the die edge to the partition pins.
     - flat timing across the hierarchy on sign-off's netlists and parasitics. Not yet run.
   * - C6
     - An early ``pon_frame_sync`` cuts frame ``f`` below 14,340 cycles. An idle flow whose count went stale in ``f``
       can miss its refresh there, and its tag then reads as ``f + 1`` for three more frames, so its reports are
       reduced by old grants.
     - minor
     - None. The error only withholds quanta, never grants twice, and a framer in lock moves the frame start by a few
       cycles. A large jump comes only with a new lock.
     - Not covered. The bench's model accepts either outcome.
   * - C7
     - A flow receives 10 quanta every frame from an empty queue and reports every frame. Frame 0 grants 10 for
       frame 1. The report in frame 1 (10 queued, count 10) gives nothing, the report in frame 2 (20 queued, count
       10) gives 10, and the merged count grows with every grant. The flow gets 10 every other frame, half its
       demand, and its queue grows by 5 a frame until the count saturates at 2,047 after about 400 frames (50 ms).
     - moderate
     - Open. After saturation the count goes stale, and the flow settles at 30 quanta every third frame, its mean
       rate. "Interface", section "Reports and backlog", does not state the half-rate phase. A fix needs the frame
       in which the ONU sent the report (the report word's reserved bits) or a second count.
     - Not covered. The bench's model checks that no quantum is granted twice, not the rate of a backlogged flow.
   * - M1
     - The message model grants a quantum twice when the count is cleared unless its tag is ``f`` or ``f + 1``. A
       report of 2 waits in the intake across a frame start, the ONU uses the grant of frame 1, and the report taken
       in frame 2 finds tag 1 stale, so 2 quanta are granted against a queue of 1.
     - serious
     - The count is kept for tags ``f - 1`` to ``f + 1`` and cleared only at ``f + 2``, since a report crosses at most
       one frame boundary in the intake.
     - test=idle_refill, case ``report_across_frame_boundary`` on ports 1 to 3. Passed.
   * - M2
     - The pipeline model fails in 12 cycles. A bypassed flow is deferred and made queued by its write-back while a
       report of it waits, and the report decides on the buffered state (in flight), so the flow is never scheduled.
     - serious
     - The verdict write-back forwards state, backlog, outstanding count and ``tat`` to a waiting report of the same
       flow. A report of a flow in flight writes its fields to the flow table and to the in-flight entry.
     - test=idle_refill, case ``verdict_meets_waiting_report`` on ports 1 to 3. Passed.
   * - M3
     - The pipeline model finds two write-backs in one verdict slot. A dequeue of flow 1 whose deadline lies in a later
       slot sends no candidate, and a bypass of flow 0 in the next wheel takes the shaper slot that the dequeue
       still owns.
     - serious
     - A decision owns its shaper slot and its write-back slot whether or not it sends a candidate, and a bypass
       needs a wheel whose slot no decision owns.
     - test=idle_refill, case ``no_candidate_decision_then_bypass`` on ports 1 to 3. Passed.
   * - L1
     - The top's first full pass routed three ``u_port2`` framer outputs 3.5 mm round the centre region, 2.79 ns
       late. All 152 direct framer ports of ``u_port1`` and ``u_port2`` stood up to 90 um off their partition pins,
       since ``place_pins`` moves pins that ``place_pin`` left in PLACED state.
     - serious
     - The floorplan makes the direct ports FIRM before ``place_pins`` and stops when one is more than a site off its
       pin. The floorplan fails on the old script (152 ports) and passes on the new one.
     - Top second pass: all 304 direct ports under their pins, every framer link in its column (worst framer path
       +0.384 ns at global route), sign-off slack passes.
   * - L2
     - The framer links need hold delay at the fast corner, and 155 delay cells in the 15 um south gap pushed the
       links sideways there.
     - moderate
     - The partition closes hold on its framer ports with 0.25 ns to spare on inputs and 0.4 ns on outputs, so
       the top's links need none.
     - Top second pass: no delay cell on a framer link. Partition third pass: sign-off hold +0.090 ns.
   * - L3
     - Equivalence and ``rtl`` at the top failed on the 20 stitched partition scan inputs, which the RTL ties low.
     - moderate
     - Each partition scan input takes its chain bit through an AND with ``scan_en``, so it is 0 in functional mode.
     - Top second pass: sign-off equiv and rtl pass.
   * - L4
     - Six lockup latches had 393 ps of clock slew (at most 150), clocked from the top's register tree a millimetre
       away.
     - minor
     - Each latch takes the clock branch of the partition whose scan input it feeds, a few um away.
     - Top second pass: no latch over the clock slew limit; four port-link registers still are (tb/pending).
   * - L5
     - In ``shift`` and ``capture`` the reset ports reach 407 flops through the test bypass 2.0 ns over the 6.43 ns
       bound. The flow's constraints held ``test_mode`` at 0, so repair never saw that path.
     - moderate
     - The top's flow constraints leave ``test_mode`` free.
     - Top second pass: sign-off slack, recovery included, passes in every mode.
   * - L6
     - The top's gate simulation failed in every run on an assertion inside ``u_port1``, whose RTL starts from random
       state there.
     - minor
     - The partition's assertions wait for the first reset. No synthesized logic changes.
     - Sign-off gatesim of the top: 20 of 20 runs pass on the first pass's netlists and on the second pass's.
   * - L7
     - Detailed routing took about 0.16 ns of hold slack from the partition's memory inputs and framer outputs against
       their global routes (-0.11 ns after routing at a 0.1 ns margin).
     - moderate
     - The flow's constraints give the memory clock pins 0.21 ns of hold uncertainty and the framer ports 0.15 ns
       more hold budget than sign-off's. A hold miss left after routing is repaired on the extracted database. A
       margin of 0.25 ns on every path was tried first and gave about 3,400 delay cells, most on paths that routing
       does not slow.
     - Partition third pass: sign-off hold +0.090 ns, no repair after routing needed.
   * - L8
     - The chain's return from ``u_port3`` to ``scan_out[4]``, 6 mm, missed the functional output budget by 0.18 ns.
     - minor
     - The top's chains run through the partitions from east to west and end at ``u_port0``.
     - Top second pass: sign-off slack passes; the scan shift simulation passes through all five chains.
   * - L9
     - The top's sign-off found 304 framer ports that meet a partition pin with no buffer between. The second pass
       had taken those buffers out, since the 15.12 um south gap held only two rows under each partition.
     - minor
     - The south gap is 30.24 um, four rows under each partition, and the north channel 120.96 um, so the outline is
       unchanged. Each framer port has a buffer in the column of its partition pin.
     - Top fourth pass: sign-off electrical passes, port buffers included. All 304 buffers stand within 2.4 um of
       their pins.
   * - L10
     - Slew up to 3.02 ns and loads up to 472.8 fF on the frame number links to ``u_port0`` and ``u_port1`` and on
       configuration links, routed a millimetre and more along the north channel, which the placement estimate had
       read within the kit's limits.
     - moderate
     - The top repairs slew and load again on the global routes with 20% margin, against 240 fF and 2.0 ns in its
       flow constraints.
     - Top fourth pass: sign-off electrical passes. The third pass, with the repair on the global routes alone, left
       2.615 ns and 344.5 fF.
   * - L11
     - The tree builder hung port-link registers on clock nets whose driver stood 0.7 to 1.5 mm away, with 221.68 ps
       (second pass) and 246.76 ps (third pass) of clock slew against 150 ps.
     - minor
     - A register more than 250 um from its clock net's driver gets a buffer of its own, among the registers of its
       side, before the tree is balanced.
     - Top fourth pass: sign-off clocks passes.
   * - L12
     - 18 nets stayed over the antenna ratio after the one repair round after routing.
     - minor
     - Up to three rounds, each with detailed routing of the nets that the diodes change.
     - Top third and fourth passes: no antenna net (fourth pass 68, 11, 2, 0 nets over the rounds).
   * - L13
     - The kit's NW.b1 rule (1.8 um of p-well between n-wells of different nets) fails at the four lower corners of
       the group memories, where the rows ended 0.96 um short of the memory.
     - minor
     - Rows end 2.4 um short of every block at the top.
     - Top fifth pass: sign-off drc passes, the kit's extra decks included.
   * - L14
     - In ``shift`` and ``capture``, ``rst_core_n`` reaches the flops of ``u_port3`` 8.12 ns after the port, against
       the top's 6.43 ns bound: 3.44 ns of top wiring to the east end, then 4.68 ns through the partition's input
       buffer and a chain of seven ``sg13g2_buf_1`` in its reset tree. Each level bounds its own reset ports at
       6.43 ns, and neither sees the sum.
     - moderate
     - Open. The partition's flow constraints need ``test_mode`` free and a reset bound of the partition's share
       (about 3.5 ns from its pins), so that repair builds a tree rather than a chain, and the top needs a driven
       trunk to the partitions' reset pins.
     - Flat timing (``tb/pending``), recovery -2.012 ns on the fourth top pass and -1.937 ns on the fifth.

Checked and found sound
-----------------------

These budgets were recomputed and hold. The memory port counts hold with the refresh in the report slot: 4 of 4 on
the flow table, 8 of 8 on the bin table with the configuration access, and 4 of 4 on the next table. The frame
arithmetic gives 1,215 quanta, 4,860 cycles and 14,687.5 cycles a frame, and the workload leaves three cycles of
slack. The idle-flow path in the RTL is 10 to 13 cycles, and 17 when a refresh that has already given way takes the
slot. The eight-entry grant FIFO needs five to six credits at one decision every four cycles.

The kit's slow Liberty gives 6.14 to 6.86 ns of clock-to-output for the partition memories and 5.15 to 5.57 ns for
the group memories. That leaves 0.90 to 1.22 ns after derate, uncertainty and setup at the partition memories, and
2.25 ns at the group memories, so the two-cycle read stands. The inputs need about 0.61 ns (address) and 0.76 ns
(data and mask) of hold delay at the slow corner, more than the plan's 0.6 ns for data, with setup room to spare.

The round trip leaves 3.72 ns of the top's 5.96 ns after 3.1 mm of repeated wire. The partition's 202 north pins
need 194 of 350.08 um and its 76 south pins 73 of 192.16 um. The north channel (136.08 um and 324 tracks a layer in
the plan, 120.96 um and 288 since row L9) carries about 206 signals over ``u_port1``. The IR split gives 18 mV to each level. A 0.9 um strap keeps 0.29 um from a
reserved track and overlaps a rail 0.42 um from one by 0.25 um, enough for a via stack. The SRAMs have no Metal5
shapes, so rule 3 holds over them.
