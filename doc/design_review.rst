Design review
=============

The plan was checked against the requirements before design work, in two reviews. Each row below is
a fault shown by a failing case, with its severity, the fix or the reason for none, and the run that covers it. Rows
R1 to R11 come from the first review and S1 to S6 from the second. Rows C1 to C7 come from recomputing the budgets
while writing "Specification", rows M1 to M6 are the counterexamples of "Model checking of flow ownership", and
rows L1 to L18 come from the layout passes and their sign-off runs, L19 to L25 from those of the 128-bin
derivative, L26 and L27 from those of release 1.2 and L28 to L30 from those of release 1.3 and L31 from those of release 1.4. Rows P1 to P6 come from cases worked at the ports and in the
flow scripts of release 1.1, and P7 from a case worked at the ports of release 1.3. The report rule of "Interface", sections
"Reports and backlog", "Resets and the count", "Report and grant words" and "Resets", and the flow word, changed
twice after C7, and each version was reviewed by working concrete cases through the changed sections. Rows V1 to
V10 come from the review of the report stamp rule, which the current rule replaced, and rows V11 to V27 from the
review of the current rule. "Interface" and "Specification" state every fix.

A bench run is named by its plusarg (``test=NAME``). "Passed" means that the run gave ``BENCH PASS`` in sign-off's
bench check of both levels at 64 and at 128 bins a class, on the RTL of release 1.0 with the bench of "Testbench",
where all eleven runs passed, with ``idle_refill`` at ``+idle_cycles=1000`` ("Testbench", section "Run time"). In
the release 1.4 runs all twelve runs, ``bucket_room`` among them, passed in that check at both levels and settings,
on the RTL of release 1.4. ``long_stop`` runs outside that list, through ``scripts/long_bench.sh``.
The full-length idle of ``idle_refill`` runs in CI through ``scripts/long_bench.sh``. The framer cases of
``test=stop`` judge the framer duties of "Interface" ("Testbench", section "Framer model"), and
``scripts/framer_duties.sh`` shows the case of each duty granting a quantum twice when the bench's framer leaves
that duty out. ``flow_messages`` means the message model with the late pulse and the relock, which passed as
recorded in "Model checking of flow ownership", section "Results"; ``make model`` was not run again for this table.
Rows that need a layout name the run record in ``runs/`` that covers them.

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
       grid and drc passed on the routed partition. Whole rebuild: rules 2 and 3 at 0 at both levels (``make
       rules``), and both levels signed off.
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
     - test=idle_refill (refresh clears a stale count within a frame), and test=stop (a flow idle for 2\ :sup:`17`
       + 2,000 cycles granted at once; a copy of the RTL whose refresh leaves ``tat`` alone fails it). Passed.
       ``scripts/long_bench.sh`` (a flow idle for 300,000 cycles, then its full burst) passed at commit 8ff9a98.
       An idle group is not run.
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
     - flat timing across the hierarchy on sign-off's netlists and parasitics. Whole rebuild: ``flat_timing: PASS``
       in every mode at both corners.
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
     - Fixed in the RTL of the RTL freeze at c0fd2f2. The merged count was replaced by a count of one frame's
       grants, and a report now sets the backlog only when that count is zero or stale and is otherwise ignored,
       with nothing subtracted ("Interface", section "Reports and backlog"). The same flow is granted 30 quanta
       every third frame from the start, its mean rate, with a queue of at most 40 (V11). A report stamp tried in
       between also fixed the case (V1) but failed V2 and V3. The whole rebuild carries this RTL.
     - ``flow_messages``, lag property on the prompt port. test=steady fails on the frozen RTL (every flow at half
       its demand) and passes on the new RTL at 32 and 500 frames, every flow at its demand within three to five
       frames of demand against six allowed (run record "Backlogged flow bench").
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
   * - M4
     - With neither framer action at a relock the message model grants a quantum twice. A grant for frame 1 that
       the framer holds across the relock is used one frame late, after its tag has gone stale, and a report built
       before that use is granted again.
     - severe
     - Framer requirements at a relock (V20): the framer discards every grant that it holds and has not yet placed,
       and numbers its frames by the grants' frame field. No port change.
     - ``flow_messages``, no error with the discard and the report drop; the copies with neither, with the report
       drop alone and with the discard alone fail. Bench: test=stop, case M4 (a grant held at the framer across a
       relock, discarded). Passed. With the framer's discard and renumbering left out the flow is granted twice
       (``scripts/framer_duties.sh``).
   * - M5
     - A report of framer frame 1 that waits until late in framer frame 2 is judged in a frame that the local count
       starts ahead of a late pulse, and finds tag 1 stale.
     - serious
     - A framer requirement: a report of frame ``b`` is transferred no later than 125 us less 128 cycles of
       ``clk_pon`` after frame ``b + 1`` starts ("Interface", section "Report wait"). No RTL change.
     - ``flow_messages``, no error with the limit; the copy without it fails. Bench: Not covered. The bench's
       framer drops a report received before a relock that is not on the link 97 cycles ahead of the pulse, but
       no case holds a report through a frame that the port's own count ends, and the 125 us limit is not
       modelled.
   * - M6
     - With the framer's discard alone, the report of frame 1 in M4 still waits across the relock and is judged in
       frame 3, two of the port's frame starts after its reception, and finds tag 1 stale.
     - severe
     - A framer requirement: in the port's numbering the short frame ends at the relock pulse, so a report received
       before the relock is transferred 128 cycles of ``clk_pon`` ahead of the pulse or dropped ("Interface",
       section "Relock"). No RTL change.
     - ``flow_messages``, no error with the report drop; the copy with the discard alone fails. Bench: test=stop,
       case M6 (the report built at the relock before the ONU used its grant, dropped). Passed. With the drop left
       out the flow is granted twice (``scripts/framer_duties.sh``).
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
     - Top second pass: no latch over the clock slew limit. The port-link registers over it in that pass are the
       case of row L11.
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
     - The reset bound is shared between the levels: 3.0 ns inside the partition from its reset pins in every
       mode, with ``test_mode`` free in the partition's flow constraints so that repair builds the bypass as a
       tree, and 3.2 ns of the top's trunk to the partitions' reset pins ("Specification", section "Resets").
     - Flat timing, recovery -2.012 ns on the fourth top pass and -1.937 ns on the fifth. Whole rebuild:
       ``flat_timing: PASS`` in every mode, worst recovery +0.890 ns in ``shift`` and ``capture``.
   * - L15
     - Two bin-table inputs (``B_BM[8]`` 0.662 to 0.670 ns, ``B_DIN[9]`` 0.615 to 0.646 ns) miss the memory's
       0.595 ns slew limit in sign-off. Each is driven by a hold delay cell (``sg13g2_dlygate4sd3_1``) 400 um from
       the memory's pin edge, which the hold repair after slew repair leaves in place.
     - minor
     - The finish stage extracts the routed database again and puts a ``sg13g2_buf_4`` beside the driver of every
       memory input within a fifth of its limit and of every other slew or load miss, with the placed cells locked.
     - Partition fourth pass (closure pass): sign-off electrical passes, worst memory input 0.516 ns.
   * - L16
     - The top's sign-off finds hold -0.026 ns (-0.023 ns after a 0.1 ns repair margin) from ``cfg_in_last`` to
       ``cfg_in_ready_reg/D`` at the fast corner, where the flow read +0.1 ns. The flow took the port delays' mean
       clock arrival over the partitions' and memories' clock pins too, and before the extracted parasitics were
       read, while sign-off counts the level's own registers on the extracted tree.
     - minor
     - The finish stage reads the constraints after the parasitics, with blocks left out of the mean arrival, and
       the top's hold ECO keeps 0.1 ns of margin.
     - Whole rebuild: the top's sign-off passes hold at +0.034 ns (``shift``, fast corner), after 4 hold cells from
       the ECO, which now starts under the top's 0.1 ns trigger.
   * - L17
     - Rule 1 fails in the partition's rebuild on one trunk net, ``u_config_target.request_clk`` (7.3 um from a
       clock gate to its root buffer, 0% on Metal4 and Metal5). Its via stack lay under another trunk's Metal4
       wire, two repair iterations of the Metal4 and Metal5 run left the short, and the run that mends markers on
       the flow's layers then routed the net on Metal2 and Metal3, in all three rounds.
     - minor
     - The finish stage gives a trunk net still under 90% one more Metal4 and Metal5 run with ten repair
       iterations.
     - Whole rebuild: ``make rules`` on the partition, 0 violations, 290 trunk nets.
   * - L18
     - The slew ECO of the finish stage buffers too much at the top. It judged other pins against the flow's blanket
       0.24 pF load margin (180 repeaters at 0.32 to 0.35 pF, whose own limits are 0.6 to 4.8 pF) and took the
       partitions' inputs for memory inputs (84 pins over 0.476 ns, with no slew limit in the partition's timing
       model). The buffers left the incremental route congested and 72 antenna nets, and the antenna round stopped
       with DRT-0352.
     - moderate
     - Other pins are judged on slew alone, the memory rule takes the memories alone, and each buffer goes to its
       driver's pin rather than the driver's origin.
     - Whole rebuild: the top's finish stage.
   * - L19
     - At 128 bins the top misses setup by 0.069 ns from ``pon3_report_valid`` to ``u_port3/report_valid`` while
       the partition passes the same input with 0.17 ns in its own sign-off, and flat timing reads -0.221 ns at
       ``u_port3/u_report_intake.u_fifo.wr_binary[0]_reg/D``. The top reads the input through the partition's view
       against its own registers, which its tree sets at the partitions' latest internal arrival, and the view gives
       ``report_valid`` 2.24 ns of setup against 1.73 ns at 64 bins. The path carries three hold delay cells. In the
       fourth pass the view gives ``report_valid`` 1.77 ns, but the top's flow reads -0.123 ns at
       ``pon3_grant_ready``: the tree, balanced on the platform's clock wire estimate, put 20 delays on the
       ``clk_pon`` register root, and after routing the top's registers came 0.98 ns after the partition pins
       against the 0.78 ns that the balance aimed at.
     - moderate
     - The derivative's partition is repaired with its framer inputs 0.3 ns inside their 2.8 ns budget
       (``constraints/port_scheduler_128.flow.sdc``); sign-off still judges them against 2.8 ns. The derivative's
       top estimates clock wires on Metal5, where the trunks run, when it balances the tree (``clock_wire_layer``):
       16 delays, and the registers 0.52 ns after the pins after routing.
     - Derivative at 128 bins, sixth pass: framer inputs +0.323 ns worst in the flow (``pon2_grant_ready``), and
       setup passes in the top's sign-off of the release run (run record "Derivative at 128 bins", section "Release
       run").
   * - L20
     - At 128 bins the top's sign-off reads 192 ps of clock pin slew at the typical corner (at most 150 ps) at
       ``shaper_rsp_valid[3]_reg/CLK``, 106 um from its driver on a branch net whose other loads, five leaf buffers,
       span 1.3 mm. The far-register rule of the top's tree judges only the register's distance from its driver.
       In the fifth pass the rule's one ``sg13g2_buf_4`` for the far registers on one side of a leaf driver served
       two registers 1 mm apart, ``gen_link[3].u_port_link.slot_strobe_reg`` and ``cfg_req_valid_reg``, at
       229 ps.
     - minor
     - In the derivative's top a register on a clock net whose loads span more than 600 um also gets a buffer of
       its own (``register_net_span``), and each group of far or near registers is split into clusters of at most
       125 um, each with its buffer (``register_cluster_span``).
     - Derivative at 128 bins, sixth pass: clock pin slew at the typical corner 119.5 ps in the top's sign-off.
   * - L21
     - At 128 bins a ``sg13g2_buf_1`` repeater on ``cfg_req_index[9]`` drives 305.9 fF after routing, over its
       300 fF limit. The finish stage's ECO judged other pins on slew alone (L18). The first fix took the
       violators of ``report_check_types``, which reads the top flow's blanket 0.24 pF (L18) under Liberty's limit:
       in the fourth pass it buffered 83 nets after the hold ECO, which left hold at -0.288 ns.
     - minor
     - The derivative's finish ECO also takes cell outputs over nine tenths of their own Liberty limit, read from
       the slow view (``eco_capacitance``), then extracts again and repairs hold once more (``eco_slew_hold``).
     - Derivative at 128 bins, fifth and sixth passes: the rule takes 0 nets of 34 to 36 pins over 0.27 pF, the
       sixth pass's slew ECO 1 net and its hold repair after it 1 cell; capacitance passes in the top's sign-off.
   * - L22
     - The derivative's top stitched its chains from the release partition's chain report, since the top's
       settings named the partition's build folder. Chains 0 to 3 of the top then counted 812 flops a partition
       where the 128-bin partition has 1,011 to 1,012, and the scan shift failed on them.
     - moderate
     - The derivative's top settings name the 128-bin partition's folder, and the top's stitch stage runs again
       whenever the partition's chain report changes.
     - Derivative at 128 bins, release 1.1 run: ``scan_shift: PASS`` at both levels, the top's chains 0 to 3 of
       4,362 to 4,367 flops.
   * - L23
     - The 128-bin partition's second pass fails sign-off setup by 0.313 ns from ``u_decision_loop.occupancy[149]``
       to ``u_bin_lists.a_address[0]``, where the flow read +0.073 ns. Setup repair at global route had strung 24
       ``rebuffer`` cells, each the only load of the one before, on a side branch of the find-first.
     - moderate
     - The global-route stage takes out every run of four or more such cells and repairs setup again without new
       buffers. The release's databases hold no such run.
     - Derivative at 128 bins, third and fourth passes: ``SIGNOFF PASS port_scheduler_128``, setup +0.269 ns.
   * - L24
     - The 128-bin partition's third pass fails sign-off setup by 0.009 ns from ``phase[0]`` to
       ``u_flow_pipeline.sram_write_data[19]``, where the flow's extraction reads +0.58 ns. The path is a decode of
       weak cells under heavy loads (a ``sg13g2_nor2_1`` driving 96 fF at 1.23 ns of slew), whose delay grows
       with the capacitance that sign-off's slow extraction adds.
     - moderate
     - The finish stage sizes the cells on every path within 0.7 ns of zero on the flow's extraction, then
       extracts again and repairs hold once more (``eco_setup_margin``), at 128 bins and, since L29, at 64.
     - Derivative at 128 bins, fourth pass: ``SIGNOFF PASS port_scheduler_128``, setup +0.269 ns.
   * - L25
     - Flat timing read both corners in one session, so each clock's port reference was the register least far
       from the mean at either corner. In the derivative that was the lockup latch ``scan_lockup_4_u_port1`` for
       ``clk_pon``, which sign-off uses only at the slow corner, and the fast hold of ``pon_frame_sync`` into
       ``u_frame_timer.sync_seen_reg/D`` read -0.154 ns where the top's sign-off passes.
     - moderate
     - Flat timing runs one session for each mode and corner, as sign-off's timing does, and picks the reference
       at each corner alone.
     - Derivative at 128 bins, release 1.1 run: ``flat_timing: PASS``, +0.095 ns (fast) and +0.003 ns (slow) at
       that endpoint; release 1.0 at 434b680 unchanged at +0.131 ns.
   * - L26
     - The first layout of the mended RTL (commit ab68817) failed the partition's sign-off electrical check at 64
       bins: a ``sg13g2_nor4_1`` 330 um from its load gave 2.557 ns of slew at the slow corner against the kit's
       2.507 ns, where the flow's extraction read 2.298 ns.
     - moderate
     - The slew ECO after routing lists slews from four fifths of the kit's limit, the margin that the top's flow
       constraints keep, and buffers each listed net beside its driver.
     - Release 1.2 runs, section "Release 1.2 runs" of the run record "Release 1.2".
   * - L27
     - The same layout failed the top's electrical check at 64 bins: with the lockup latches beside the leaving
       partition's scan output (P5), ``scan_lockup_1_u_port3/Q`` drove the run to the next partition at 341.2 fF
       and ``scan_lockup_4_u_port3/Q`` at 335.6 fF against the latch's 300 fF.
     - moderate
     - The release top's slew ECO also takes cell outputs over nine tenths of their own Liberty load limit, as the
       derivative's already did, and repairs hold once more after it.
     - Release 1.2 runs, as L26.
   * - L28
     - Release 1.2's partition missed the placed slack target before repair: -0.557 ns at 64 bins from
       ``u_flow_pipeline.dequeue_merge_reg`` to ``entry_size``. The merge of the written word into the read word
       selected all 64 bits, so its select reached the dequeue's time compares through 1.86 ns of buffered fan-out
       before the compares began.
     - moderate
     - The due test, the raise and the size compare run on the read word and on the written word side by side,
       and the merge selects their results. The RTL is equal to the previous one register for register (Yosys
       ``equiv_simple`` and ``equiv_induct`` on the flow pipeline).
     - Run record "Release 1.3": -0.140 ns before repair at 64 bins and +0.157 ns at 128 bins on the clock paths.
   * - L29
     - With L28, the release's partition failed sign-off setup by 0.040 ns from ``u_flow_pipeline.captured[47]``
       to ``entry_size[20]``, where the flow's extraction read +0.215 ns. The capture flop (``sg13g2_sdfrbpq_1``)
       drives 152 fF and a ``sg13g2_nor4_1`` 31.5 fF, as in L24.
     - moderate
     - The release's finish stage sizes cells on every path within 0.7 ns of zero, as the derivative's did since
       L24.
     - Run record "Release 1.3".
   * - L30
     - The strict antenna check failed the 128-bin top of commit 2f165da with a ratio of 269.2 (``Ant.b_Metal3``)
       at an input gate of ``u_group_shaper.u_bucket_low`` behind ``B_ADDR[2]``, and release 1.2's 64-bin top
       with 251.0 at an input of the same memory. ``check_antennas`` read a cumulative ratio of 242.8 on Metal3 for
       that pin and judged it against the limit with a diode (56,544), so neither the global-route repair nor the
       finish rounds mended it. The strict check found no diffusion joined to that Metal3 island.
     - moderate
     - The top's finish stage puts an antenna diode beside every memory input that logic drives, just outside the
       memory's halo, after the last ECO buffer, and routes those nets again.
     - Run record "Release 1.3".
   * - L31
     - Sign-off failed the 128-bin top of commit d2884e4 on one pin's load: ``scan_lockup_3_u_port3/Q`` at 317 fF
       against 300 fF. The finish stage's slew ECO listed cell outputs over 0.85 of their own Liberty limit, and the
       flow read that lockup latch's run to the next partition at 0.250 pF when it listed them, then 0.281 pF after
       the slew buffers' nets were routed again, to which sign-off's slow extraction adds 12%. The lockup latches'
       runs are the heaviest loads at both settings.
     - moderate
     - The slew ECO takes cell outputs over 0.75 of their own limit, at both settings.
     - Run record "Release 1.4".
   * - P1
     - ``tau`` 65,535, maximum grant 20, a flow of interval 1,000 in a group that always passes, one report of 2,047
       quanta. The raise to ``now - tau`` took the sign of ``tat - (now - tau)`` in 18 bits, which reaches
       196,605 after a grant, so a leading ``tat`` read as behind and its debit was thrown away. The flow was
       granted 20 quanta about every 20 cycles without end, the first eight debiting 160,000 cycles within 13,300.
       The rate limit is lost once ``2 tau + I s`` passes 131,072, from ``tau`` of about 33,300.
     - serious
     - Every compare of two flow times takes each time's side of ``now`` first and their signed difference only on
       the same side ("Specification", section "Bucket times"). The flow gets a burst of seven grants and then one
       grant of 20 every 20,000 cycles.
     - test=bucket_room (its ``bucket_window`` part), port 0.
   * - P2
     - ``tau`` 65,535 (or 65,500 to 65,530), maximum grant 1,215, an idle flow of interval 0, more than 70,000
       cycles after the core reset, one report of 40 quanta on an idle port. The bypass and dequeue tests compared
       the stored ``tat``, which lags ``now`` by up to ``tau`` and a refresh period, with ``now + tau`` and the end
       of the slot plus ``tau``, and past -2\ :sup:`17` the difference read as ahead. No grant came in 70,000
       cycles at 65,535, and the first came 600 to 1,400 cycles late at 65,500 to 65,530.
     - serious
     - As P1. A stored ``tat`` behind ``now`` is due without a difference taken. The report is granted 40 quanta
       within the 18 cycles of the idle-flow target.
     - test=bucket_room (its ``bucket_window`` part), ports 1 and 2.
   * - P3
     - ``tau`` 64,688, defer delay 20,428, a flow of interval 0 in a group whose ``tat`` stands 450,000 cycles ahead.
       The defer requeue compared ``now + defer_delay`` with the deadline ``tat - tau``, which lie
       ``2 tau + defer_delay`` apart, so the deadline in the past was taken and the flow came back at once: about
       1,500 defers in 30,000 cycles.
     - moderate
     - As P1. The flow is queued at ``now + defer_delay`` and deferred once every 20,428 cycles or so.
     - test=bucket_room (its ``bucket_window`` part), port 3.
   * - P4
     - The insert's clamp of a deadline against its class's service pointer took the sign of their distance in the
       slot count, which covers 131,072 cycles either way. A deadline 65,535 cycles ahead of ``now`` with a pointer a
       whole turn of the bins behind lies up to 132,095 cycles past the pointer, read as before it and was placed in
       the pointer's bin, to be served at once.
     - moderate
     - A deadline at or after ``now`` is never taken as before the pointer, since no pointer is ahead of ``now``.
     - test=bucket_room (its ``bucket_window`` part), port 2, where a stop of a turn leaves the pointer a whole
       turn behind and a defer delay of 65,535 gives the deadline ("Testbench", section "Service pointer a turn
       behind"). The clamp of this case fails it at both settings, with all eight flows granted as their group
       opens, about a turn early. Found in reading the clamp against the bounds of P1.
   * - P5
     - The stitch tied each scan lockup latch to the clock of the partition that its chain leaves, but the clock
       tree moved the latch onto the branch of the partition that it feeds and it stood at that partition's scan
       input. A latch that closes on the capturing partition's edge holds nothing over skew, so the boundary had
       the hold margin of a plain flop-to-flop path, not the half cycle that the latch exception claims.
     - moderate
     - The latch stands beside the scan output of the partition that it leaves, on that partition's branch
       ("Specification", section "Scan"). The floorplan check asks for the leaving partition's scan output as
       its input and a place within 50 um of it.
     - ``make floorplan-check`` (``scan/scan_in[k]/lockup``), seen to fail on the self-test's damaged top, and
       the scan shift at the top in the release 1.2 runs.
   * - P6
     - Maximum grant 1,215, 64 flows of a group whose bucket is spent (every candidate deferred), then 20 flows of
       an open group on each port, one every 200 cycles. A candidate commits its size at its flow-word read and
       returns the room at its verdict, so the decision after it found no room, and its flow went to the tail of
       its bin. The weighted rotation counted that decision, and the class whose turn followed a room-taking
       candidate lost every turn: open-group flows waited more than a frame, and some were never granted.
     - serious
     - A decision whose dequeue follows a candidate that has just committed the last room takes no flow, returns
       its FIFO credit and is not counted in the rotation ("Specification", section "Grant size"). A head insert
       of the flow left with no room was tried first and left port 0 with two flows ungranted after 17,496
       cycles, since the rotation still passed over their class.
     - test=bucket_room (its ``room`` part).
   * - P7
     - ``tau`` 0, maximum grant 60, 16 flows of one class with intervals of 50 to 1,000 cycles a quantum, each
       reported with 120 quanta, granted 60 and left waiting with deadlines 3,000 to 60,000 cycles ahead; the port
       is stopped (or ``rst_pon_n`` held) until ``now`` is 2\ :sup:`18` cycles and one to three slots past the
       earliest deadline. A service pointer moved only to its first eligible occupied bin, so it stayed on that bin
       and fell behind ``now`` without bound, and its lag, taken modulo 2\ :sup:`18`, read as a few slots. Once
       its bin emptied, the other due bins read as up to a turn ahead, and the flows' second grants were spread
       over 52,000 to 56,000 cycles after the enable at both settings.
     - moderate
     - A pointer whose lag has reached two turns less a slot moves a turn further, keeping its bin, so every
       occupied bin stays eligible and the pointer lags ``now`` by less than two turns ("Specification", section
       "Bucket times"), which the insert's clamp also takes as its bound.
     - test=long_stop through ``scripts/long_bench.sh``, at both settings in CI ("Testbench", section "Stop
       longer than 2\ :sup:`18` cycles"); it fails at both settings on the RTL before the change. The
       ``rst_pon_n`` hold was not run.
   * - V1
     - Stamp rule: a flow receives 10 quanta every frame and reports every frame, in the four orders of report and
       use and of the frame in which the report is taken. The flow is granted 10 every frame (lag 1), 20 every
       second frame (lag 2 or 3) or, after a start of 10, 10, 20, 10, 30, 40, 30 every third frame (queue at most
       40, lag 5). The count no longer grows, so C7 was fixed by that rule.
     - none
     - None needed. The stamp was later dropped (V2, V3), and V11 gives the same case under the current rule.
     - As V11.
   * - V2
     - Stamp rule: a report built after the ONU used its grant and taken with tag equal to stamp subtracts a grant
       already used, and the next report is ignored. With 1 quantum in frame 2 and 2 in frame 3 the flow is granted
       1 for frames 4, 6 and 9 (lag 6). 13 then 21 quanta give lag 15, and 610 then 987 give 31, so the stated
       five-frame lag was false. The model missed it with an ONU queue of 0 to 2.
     - moderate
     - The stamp was dropped. A report sets the backlog only when the count is zero or stale and is otherwise
       ignored, so nothing is subtracted. The message model's prompt port has an ONU queue of 0 to 3.
     - ``flow_messages``, no quantum ungranted after six frames on the prompt port. The stamp copy fails its lag
       bound ("Model checking of flow ownership", section "Results"). The 13 and 21 quanta case is not run.
       test=steady checks the lag at steady demands of 3 to 40 quanta a frame. Passed.
   * - V3
     - Stamp rule: the stamp and the tag counted frames from different origins, and a core reset restarts only the
       port's count. With the stamp one ahead, a report of frame 5 built before use and taken in frame 6 clears the
       count and sets backlog 10, which is granted again for frame 7. Two ahead, nearly every report is ignored
       (lag 25).
     - severe
     - The stamp was dropped. Only the port's frame count numbers the tag, and "Interface", section "Frames", says
       which frame every statement means.
     - ``flow_messages`` with its core reset, no error; the stamp copy grants twice after a core reset. Bench:
       test=reset_core (the reports of grants taken before the reset ignored until frame 3, then each flow granted
       exactly to its total). Passed.
   * - V4
     - Stamp rule: a report stamped ``f + 1`` at a frame boundary, because the port starts its frame 3 to 5 cycles
       after the pulse and the synchronizer, is ignored, and that frame has no report.
     - minor
     - The stamp was dropped. The current rule's form of this case is V13.
     - As V13.
   * - V5
     - A flow granted in every frame (rate-limited or split by frame room) ignores all its reports until its
       backlog is granted, so new demand waits behind the old backlog, outside the stated lag. The frame of a grant
       whose decision starts in frame ``f`` and passes after the frame start was not stated.
     - minor
     - Stated in "Interface", sections "Reports and backlog" (the grant's frame is the one being built when the
       verdict passes) and "Lag and queue depth".
     - test=steady: four rate-limited backlogged flows that report every frame, none granted beyond its ONU's
       queue and each within six frames of demand. Passed.
   * - V6
     - A count older than stale aliases modulo 4 as fresh. A ``pon_frame_sync`` that cuts a frame below 14,340
       cycles can leave such a count unrefreshed, which blocks the flow for one or two frames more.
     - minor
     - Stated as lag only: an older count blocks the flow's reports until it reads as stale three frames later,
       and every grant it counts is long used.
     - Not covered yet. The model leaves aliasing out, and no bench run idles a flow three frames and then shortens
       a frame.
   * - V7
     - The same report of an unchanged queue is repeated across frames.
     - none
     - None needed. It is ignored or sets the same backlog, and is never granted twice.
     - ``flow_messages``, invariant that no quantum is granted twice. test=meetings (a repeated unchanged report
       ignored, and taken again once the count is stale). Passed.
   * - V8
     - Core reset alone in mid-stream with grants for ``f + 1`` already at the framer. A sweep that clears the
       counts lets the next report, which still holds granted but unused quanta, set the backlog, so they are
       granted twice. A report held on the link through a long reset or stop can cross two or more boundaries.
     - severe
     - The sweep writes a count of 1 tagged with the frame being built. The intake drops
       a word held across a reset, the sweep or a stop, and the framer's report deadline is a stated requirement
       ("Interface", sections "Report wait" and "Resets and the count").
     - ``flow_messages`` with its core reset, no error. The copies whose sweep clears the count grant twice
       ("Model checking of flow ownership", section "Results"). Bench: test=stop, case V8 (a core reset in
       mid-traffic with one flow's grant at the framer and another's at the ONU, both reported as queued after the
       reset, neither granted again), and test=reset_core. Passed.
   * - V9
     - Reset of ``clk_pon`` alone: reports lost in the intake cost lag only, and grants lost in the grant FIFO stay
       in their flow's count, so the flow is under-granted until the count goes stale.
     - minor
     - Stated in "Interface", section "Resets and the count".
     - test=reset_pon: the grants lost in the crossing leave at most ten quanta a port ungranted, and none is
       granted twice. Passed. The grant of those quanta once the count is stale is not run. The model leaves out a
       ``clk_pon`` reset.
   * - V10
     - Wording of the stamp rule: whose frame number the stamp carried, whether "taken" meant the intake read or the
       write-back and which frame applies across a frame start, that "no count" means count 0 whatever the tag,
       that the one-boundary report wait is a requirement on the framer, stop and reset, and that "every flow is
       refreshed within 14,340 cycles, less than a frame" fails for a frame cut short.
     - minor
     - Rewritten in "Interface", sections "Frames", "Flow bucket", "Reports and backlog" and "Report wait".
     - Text only.
   * - V11
     - Current rule, C7 case: frame 0 sets backlog 10, granted for frame 1 (tag 1). Reports judged in frames 1 and
       2 are ignored, frame 3 finds the count stale and sets 30, granted for frame 4. The flow gets 30 every third
       frame, its mean rate, with lag 3 (judged in the frame of reception) or 4 (in the next), and a queue of at
       most 40.
     - none
     - None needed. Stated in "Interface", section "Lag and queue depth".
     - ``flow_messages``, lag property on the prompt port. Bench: test=steady (three frames of demand every third
       frame, within six frames of lag, "Backlogged flow bench"). Passed.
   * - V12
     - A report delayed across one boundary (received at the end of frame ``b``, judged in ``b + 1``, also in the
       first cycles of a frame) is treated as received in ``f - 1`` and blocked by tags ``f - 1`` to ``f + 1``. No
       double grant, and lag at most 6.
     - none
     - None needed.
     - ``flow_messages`` (its reports wait across one frame start), no error. Bench: every report of the framer
       cases of test=stop is built at the end of its frame and goes on the link in the next. Passed.
   * - V13
     - A report received just after the framer's pulse reaches cycle R3 before the port's frame ``b`` starts and is
       judged in ``b - 1``. This is safe, but the lag becomes 7: frame 0's report is late and frame 1 grants the
       quantum for frame 2, the reports of 1 to 3 are ignored, frame 4's report is judged early in 3 and ignored, and
       frame 5's report is late, so frame 0's quantum is granted for frame 7.
     - minor
     - Stated: a report can be judged in the frame before its reception, and the lag bound is seven frames.
     - test=idle_refill, case ``report_across_frame_boundary`` (reports taken 1 to 9 ``clk_pon`` cycles after the
       pulse, judged before or after the port's frame start, nothing granted twice). Passed. The lag of seven
       frames is not run, and the message model never judges a report before its frame of reception.
   * - V14
     - A report older than one boundary (the framer misses its deadline) or a tag that wraps: a grant for ``b``, a
       report built in ``b`` before use and judged in ``b + 2`` finds tag ``b`` stale, so the backlog includes the
       sent quanta and they are granted twice.
     - moderate
     - Safety rests on the framer's deadline and the intake's drop of a held word. The deadline is a framer
       requirement stated in "Interface", section "Report wait", and the bench's framer model meets it.
     - test=stop, case V14 (a report built before the ONU used its grant and held at the framer for two frame
       starts, dropped at its deadline). Passed. With the deadline left out of the framer the flow is granted
       twice (``scripts/framer_duties.sh``). The message model never lets a report cross two boundaries.
   * - V15
     - Grants in consecutive frames, and a grant split over two passes.
     - none
     - None needed.
     - ``flow_messages`` (maximum grant 2), no error. Bench: test=steady (flows 210 and 220 granted in two frames
       in a row, every burst split by the maximum grant). Passed.
   * - V16
     - A refresh that gives way to every waiting report: a burst of 512 reports (about 2,048 cycles) pushes a
       visit past 14,336 + 2,048 cycles, the count then reads as ``f + 1`` and blocks three more frames (lag only).
     - minor
     - The refresh gives way once at most and then takes the next wheel's slot even when a report waits. A report
       waits behind a refresh for one wheel at most, which the report wait of 52 cycles counts.
     - Not covered yet. test=latency (row R8) measured one refresh that has given way on the earlier RTL. A burst of
       reports with a check of the refresh interval is not run.
   * - V17
     - An unchanged queue reported again and again. The text said "no grant is subtracted", while a verdict of a
       flow in flight subtracts its size from the report's backlog.
     - none
     - Never granted twice. The text now says that nothing is subtracted from a report and why the verdict's
       subtraction keeps the bound.
     - ``flow_messages``, invariant that no quantum is granted twice.
   * - V18
     - Core reset in mid-stream with a report during the sweep: reports are ignored in the port's frames 0 to 2 and
       taken in 3, which is safe. The meaning of the grant word's frame field after the count restarts was not
       stated.
     - none
     - Stated in "Interface", sections "Frames" and "Resets and the count".
     - ``flow_messages`` with its core reset, no error. test=reset_core (a report waiting through the reset
       dropped, reports in frame 0 ignored). Passed.
   * - V19
     - Reset of ``clk_pon`` alone: a lost grant stays in the count, and its quanta are granted again once the count
       is stale. Safe, at a cost in lag.
     - none
     - None needed. Stated in "Interface", section "Resets and the count".
     - test=reset_pon, as V9. Passed. The grant again once the count is stale is not run.
   * - V20
     - A ``pon_frame_sync`` phase jump: the local count starts frame ``n`` and a pulse more than 16 cycles later
       starts a second, short frame, so the port has a frame that the framer lacks. A grant tagged ``n`` formed
       before the jump is used in port frame ``n + 1``, and a report received in ``n + 1`` before that use and
       judged in ``n + 2`` finds tag ``n`` stale: granted twice. A framer that places grants by its own count keeps
       the offset, and double grants recur.
     - severe
     - A framer requirement, with no port change: such a pulse is a relock, and a frame that a pulse starts never is,
       however short. Across a relock the framer discards every grant that it holds and has not yet placed, takes
       the port's frame numbering from the grants' frame field from then on, and transfers a report received before
       the relock 128 cycles of ``clk_pon`` ahead of the pulse or drops it (M6). A core reset needs only the sweep's
       count of 1 tagged ``f + 1`` ("Interface", sections "Relock" and "Resets and the count").
     - ``flow_messages`` with its late pulse action: fails without the discard (M4) and without the report drop
       (M6), no error with both. Bench: test=stop, cases M4 and M6 (a relock after a frame that the port's own
       count ends, judged by the framer model). Passed. The relock is run with one flow on each of ports 1 to 3,
       not under load.
   * - V21
     - A late grant, formed in the last cycles of frame ``f`` after the framer's ``f + 1`` began, or held by
       ``grant_ready`` across the boundary. If the framer sends it in ``f + 2``, tag ``f + 1`` is stale at ``f + 3``
       and a report received in ``f + 2`` before the use is taken: granted twice.
     - moderate
     - A framer requirement: the framer drops a grant that reaches it after its frame has started ("Interface",
       section "Grant delivery"). No RTL change.
     - test=stop, case V21 (``grant_ready`` low across the start of the grant's frame, the late grant dropped by
       the framer). Passed. With the drop left out of the framer the flow is granted twice
       (``scripts/framer_duties.sh``). The message model leaves late grants out.
   * - V22
     - A rate-limited flow granted every frame (demand 10 a frame, 2,000 frames) is granted nothing for two frames
       after each backlog. With no burst allowance and rate equal to demand it gets 9.56 a frame and its queue
       grows past 870; at rate 11 the lag is 22 frames, at 12 it is 12, and with an allowance of 20 quanta (two
       frames of rate) it gets 9.99 a frame with lag 3.
     - moderate
     - Stated: a rate-limited flow reaches its rate only when ``tau`` covers about two frames (29,375 cycles).
     - Not covered. test=steady runs four rate-limited flows with ``tau`` 0 at rates above their demand, each at
       its demand within six frames of lag ("Backlogged flow bench"). A flow whose demand equals its rate is not
       run.
   * - V23
     - A port limited by frame room (64 flows): at load 0.95 it serves 0.95 with a worst lag of 6 frames, and at
       load 1.0 it grants 1,209 quanta a frame.
     - none
     - None needed.
     - Not covered. test=steady shortens its frames to 800 cycles, where 200 decisions rather than the frame's room
       limit a port, and test=workload fills one frame from reports of 2,047 quanta. Neither runs a load of 0.95 to
       1.0 of the frame's room.
   * - V24
     - Stop and restart with reports queued: the held reports are dropped, and counts that age during the stop could
       alias as fresh for up to three frames if the refresh stopped with the port.
     - minor
     - Stated: the refresh and the frame count keep running while a port is stopped,
       and the reports in the intake FIFO are dropped at the restart ("Pipelines", section "Stopping").
     - test=stop, case V24 (a report built before the ONU used its grant waits on the link while the port is
       stopped across three frame starts, and is dropped at the restart; the count, stale in the long frame of the
       stop, reads as cleared by the refresh). Passed. Which reports the intake FIFO held at the stop is not
       checked.
   * - V25
     - The intake drops the first report after ``report_ready`` rises even when ``report_valid`` was low then (for
       example after a reset that also reset the framer), costing one frame of lag.
     - minor
     - The intake drops that report only when ``report_valid`` was high in the last ``clk_pon`` cycle before
       ``report_ready`` rose. In the RTL since commit 35bb785, before the freeze.
     - test=reset_pon: ports 0 and 1 hold a word through the framer reset (dropped, nothing granted), and on
       ports 2 and 3 the link is idle and the report put on it in the first cycle that ready is seen high is taken
       and granted. Passed. After a core reset a dropped report cannot be told from one that the sweep's count
       makes the port ignore, so that reset is not run for this row.
   * - V26
     - The requirements give at most 18 cycles from an idle flow's report to its grant, but an idle flow whose count
       is tagged ``f - 1`` to ``f + 1`` is granted nothing from its report for up to three frames.
     - moderate
     - The figure is stated for an idle flow whose count is 0 or stale, which narrows
       the requirement's figure to that case.
     - test=latency (idle flows with no count, 13 cycles), and test=stop, case V26 (an idle flow with its count of
       frame ``a + 2``: the reports judged in ``a + 2`` and ``a + 3`` ignored, the next one granted). Passed.
   * - V27
     - Wording of the current rule: which frame "received in frame ``b``" and "the ONU sends in frame ``g``" meant; a
       report received in ``f + 1`` and judged in ``f``; no deadline for a grant to reach the framer and no action
       for a late one; the frame field after a reset; a stale tag written ``f - 2`` in one text and ``f + 2`` in
       another; "some, all or none of the grants of frames ``b`` and ``b + 1``"; refresh when a report waits in the
       next wheel too; refresh and frame count during a stop; the 18-cycle figure's idle flow; and the unstated
       need for the ONU to report again.
     - minor
     - Rewritten in "Interface", sections "Frames", "Relock", "Flow bucket", "Reports and backlog", "Report
       wait", "Grant delivery", "Resets and the count" and "Idle-flow bypass", and in "Specification". The stale
       tag is written ``f - 2`` throughout.
     - Text only.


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
the plan, 120.96 um and 288 since row L9) carries about 206 signals over ``u_port1``. The IR split gives 18 mV to
each level. A 0.9 um strap keeps 0.29 um from a reserved track and overlaps a rail 0.42 um from one by 0.25 um,
enough for a via stack. The SRAMs have no Metal5 shapes, so rule 3 holds over them.
