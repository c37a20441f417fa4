Testbench
=========

The top-level testbench ``upstream_shaper_tb`` (``tb/upstream_shaper_tb.sv``) places ``upstream_shaper`` once as
``dut`` and drives it only at its ports. It was written from "Interface" and the plan, without the RTL. Four framer
models send reports and take grants, a driver sends configuration packets and checks every response, and a generator
pulses ``pon_frame_sync``. For the framer cases a model of each port's framer and ONU performs the framer duties of
"Interface" (section "Framer model"). Every grant taken on a framer link is checked at once against the reference
model ``shaper_model_pkg`` (``model/shaper_model_pkg.sv``), which follows the flow, group, backlog and frame rules
of "Interface". A run ends with a count line and ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and a failed
check prints its cycle, port, flow and the values seen and expected.

Building and running
--------------------

The bench is built with Verilator from the model, the bench, the RTL files (the package first) and the kit's SRAM
models::

   S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -Wno-fatal --top-module upstream_shaper_tb +define+FUNCTIONAL \
       model/shaper_model_pkg.sv tb/upstream_shaper_tb.sv RTL-FILES \
       $S/RM_IHPSG13_1P_512x64_c2_bm_bist.v $S/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
       $S/RM_IHPSG13_1P_512x16_c2_bm_bist.v $S/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
       $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v $S/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

Of the kit's standard-cell models only the clock gate ``sg13g2_slgcp_1`` and its primitive ``ihp_latch`` are
needed.

A run is chosen with ``+test=NAME`` and takes the core clock period from ``+period_ns`` (8.51 ns when absent).
``clk_pon`` runs at 6.43 ns with a phase of its own, so the two clocks drift through every phase. ``+seed=N``
seeds the random gaps, ready patterns and indices, and ``+failures_shown=N`` prints more than the first 40 failed
checks. The bench writes no file. A watchdog ends every run with a failure when it exceeds its cycle limit.

Every run starts the same way. Both resets are held for 16 cycles of each clock and released, the bench waits for
``cfg_in_ready`` (the end of the sweep) and reads the top status. A read of bin 256 tells whether the build has 128
or 64 bins per class, which sets the width of a bin for the eligibility check. Each run then writes the groups,
flows and port registers it uses, since the flow and group memories power up with unknown contents and a sweep
keeps their configuration fields. It pulses ``pon_frame_sync`` and reads the top's frame register, so that the
model knows the frame number at every cycle.

The sweep leaves every flow with an outstanding count of 1 tagged with frame 1, which blocks its reports until the
third frame start after the reset ("Interface", section "Resets and the count"). Every run but ``config`` therefore
starts frames 1 to 3 with three pulses 64 cycles apart. A count that no access clears in frame 3 would read as
``f + 1`` again from frame 4, which the runs reach with their next pulse long before a refresh has visited every
flow. So in frame 3 the bench enables every port, reports zero quanta for all 512 flows of each port, which clears
each stale count, and stops the ports again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Traffic
     - Checked
   * - ``+test=workload``
     - four ports, 64 flows each with 2,047 quanta reported, maximum grant 1, class weights 1, 2, 3 and 4, every
       group unlimited; the reports are sent with ``grant_ready`` low, so every flow waits in a bin, then a frame
       sync starts a fresh frame and the link is released; no configuration access until the frame is full
     - the first frame after the release holds exactly 1,215 one-quantum grants on every port, class shares within
       8 quanta of the weights, grant counters equal the grants seen, no defer anywhere; prints
       ``FIGURE frame_cycles`` and, for each port, the gaps between grants longer than five cycles
   * - ``+test=latency``
     - eight flows per port, two of each class, taken in turn and reported with one quantum each time, so each
       report leaves an idle flow one quantum to grant; a pulse after the grants of the first three flows of each
       turn puts three frame starts between two reports of one flow, so its count is stale; one port at a time,
       the others idle, each report aimed at one residue of its acceptance cycle modulo 28 (the refresh period)
       until all 28 are hit, which also covers every phase of the wheel seven times; then 16 idle flows reported
       once each on port 1 beside a flow that is dequeued without pause;
       then on every port two idle flows at 896 cycles a quantum reported with two quanta, each report aimed so
       that the second deadline (896 cycles after the verdict raised ``tat`` to now) lies 24 cycles before the
       end of a slot on one flow and 64 cycles after the start of a slot on the other
     - every idle report granted within 400 cycles and taken at the first edge after ``grant_valid`` rose, all 28
       residues hit on every port; prints ``FIGURE grant_latency_cycles`` and the worst latency at each residue;
       beside the busy flow, every idle report granted within 300 cycles while the busy flow goes on; each second
       quantum granted inside its deadline's slot, neither before its start nor more than 300 cycles after it, which
       holds the raise, the product and the requeue of a bypass to well under a slot
   * - ``+test=config``
     - configuration only, with random gaps on ``cfg_in`` and ``cfg_out_ready`` low 40% of the time; no pulse
       from the reset on, and after the accesses the run waits for the first two frame ends that the count makes,
       with two reads of the frame register around each, 7 cycles apart (the shortest spacing the decoder takes)
     - reset values of every register; write and read back of the port registers, flow, bin and next tables of
       every port, the group table and the top registers; reserved bits read as zero; a flow write leaves state,
       backlog, outstanding count and ``tat`` alone; bin and next writes refused while a port runs, and without
       effect; writes to read-only registers refused; status 1 for unknown opcode, target and table, an index
       beyond its table, and packets one word short or long, each followed by a request that must still work;
       the accesses stay in frame 0, so every flow read shows the sweep's count of 1 tagged 1; the frame number
       is 0 at the 14,683rd edge after the release and 1 at the 14,690th, and 1 at the 29,377th and 2 at the
       29,384th, so the first frame is at most 14,687 cycles and the second at least 14,688 ("Interface", section
       "Frames"); a read returns the count after the edge that follows the one taking its header, and each read
       is checked to have been taken at the edge it was placed for
   * - ``+test=reset_core``
     - four ports with 32 flows each at 100 cycles a quantum, ``rst_core_n`` alone for 18 cycles in mid-traffic,
       with a configuration read and a report on each port waiting through the reset
     - ``report_ready`` and ``grant_valid`` low from the sixth cycle of the reset, ``report_ready`` low through the
       sweep, the waiting read taken in the first cycle that ``cfg_in_ready`` is high and answered with sweep done;
       port registers back at reset values, flow and group configuration kept, flows idle and empty with a count of
       1 tagged 1; in frame 0 the 16 flows report their first 30 quanta again, as an ONU that has not yet used the
       grants taken before the reset, and no grant follows on any port (the waiting report is dropped); in frame 3
       they report what is left of the 30 and are granted exactly to 30 in all, so no quantum is granted twice
       across the reset, the waiting report's flow is granted the 5 of a new report, and the 16 flows not reported
       again get nothing
   * - ``+test=reset_pon``
     - four ports with 32 flows each at 100 cycles a quantum, ``rst_pon_n`` alone for 16 cycles in mid-traffic,
       with a report waiting on ports 0 and 1; on ports 2 and 3 the link is idle through the reset, and a report
       goes on the link in the first cycle that ``report_ready`` is seen high
     - both framer links quiet during the reset, a configuration read answered during it; on ports 0 and 1 the
       waiting report dropped (nothing granted for it in 400 cycles) and a new report of the flow, whose valid
       rises after ready, granted exactly; on ports 2 and 3 the report taken at the next edge and granted exactly;
       the queued flows granted afterwards, short by at most ten quanta a port (the grant FIFO and its output
       register); the grant counter within ten of the grants seen
   * - ``+test=defer``
     - group 5 at 24 cycles a quantum shared by 16 flows on four ports, beside flows at 40 cycles a quantum in an
       unlimited group, ``pon_frame_sync`` pulses 150, 40 and 10 cycles apart (the last one only moves a frame
       start); then full load on group 7 and a write of its bucket 1,500 cycles ahead, followed by 32 group reads
       under full load, each taking a shaper cycle from one port
     - group and flow rates across the realignments, every quantum granted, port and top counters agree
       (candidates equal grants plus defers, some defers); no group 7 pass until the written bucket is due, its word
       read back exactly, and passes again once it is due; after the group reads the counters still agree, since a
       decision that loses its slot sends no candidate and so is neither a grant nor a defer
   * - ``+test=one_bin``
     - 64 flows of one class on each port reported with ``grant_ready`` held low, so they collect in one bin; then
       flows of 1,000, 700 and 300 quanta with maximum grant 1,215, ``grant_ready`` random and held low for 200
       cycles at a time, frame syncs every 1,000 cycles; then, until the time base has passed all 64 bins (68,000
       cycles), two backlogged flows of every class on every port with maximum grant 3, at 341 and 1,023 cycles
       a quantum, so that the faster one's deadlines step through every bin of their class (with 128 bins the
       faster flows of ports 0 and 1 take 170 cycles a quantum for that, and those of ports 2 and 3 step two bins
       a grant), with every link held for 2,600 cycles in each 8,192 (once across the wrap of the bins); beside
       them, one flow of each class whose group is closed at its first pass, so that it is deferred by 32,768
       cycles and waits in a bin far ahead while its group opens, and a second one, deferred after half the
       bins, that waits in a bin of the next turn behind the service pointer
     - held grants stay on the link unchanged, each flow granted exactly its backlog (so no flow twice), grant
       counters; every grant exactly the smallest of backlog, maximum grant and frame room, frames never overlap;
       outside the holds no stepping flow waits longer than its interval times 3, plus one bin width and 300
       cycles; each deferred flow granted once, in its deadline's slot or within 500 cycles after the deadline,
       and the second ones not before their deadlines
   * - ``+test=meetings``
     - one flow reported three times with an unchanged queue, again before its grants are used, and again once
       the current frame is two past the frame of its grants; three frame starts after the grants before it, a
       report of 400 followed by one of zero 2, 8 and 14 ``clk_pon`` cycles later; on two ports a busy flow whose
       ONU reports 50 quanta at random phases for 3,000 cycles, beside configuration writes, with a pulse every 150
       cycles
     - an unchanged report is not granted twice, and counts again once its grants' count is stale; a report of
       zero leaves at most the candidate in flight (8 quanta) when it lands and all 400 when it is judged after
       the first verdict, and lands at least once; the busy flow never waits 800 cycles for a grant (three frames
       and a report's way through), after three more frame starts a last report of 50 is granted exactly, and its
       configuration reads back as last written
   * - ``+test=stop``
     - ports 0 and 1 under load, port 1 stopped by its enable, with a bin write right behind the stop; ports 2
       and 3 meanwhile run the walk and the chain of the occupancy bitmap (see below), which take the run past a
       whole turn of the bins; ports 0 and 1 then hold two flows of each class for the find-first over a wrapped
       window until the second turn, and port 0 holds two more from the second turn into the third while ports 1
       to 3 run the framer cases; one flow of port 0 stays idle for more than 2\ :sup:`17` cycles (both in section
       "Wrapped window and long idle"), and a core reset with grants at the framer ends the run (section "Framer
       model")
     - bin and next writes refused while the port runs; the racing write either refused or accepted only once
       stopped; no report taken and no grant after the stop; the bins of the stopped port hold exactly the flows
       still owed quanta, each list walked through the next table; a list moved to another bin and read back, then
       toured through empty bins whose low and middle three index bits each take every value and left in a bin just
       after the slot of now, every bin it leaves written empty, and three empty bins a few slots ahead written
       empty too; once the slots of those bins have begun with the port running again, it is stopped once more and
       the lists again hold exactly the flows still owed; on the chain port, once its chain is granted, four flows
       of each class written into the bins where the walk port collected, each granted once within 300 cycles of its
       bin's slot; after port 1 is enabled again every owed flow has a grant within two bin widths and 1,000 cycles,
       every flow gets exactly what it is owed, and once the port is stopped at the end every bin of its two classes
       is empty; a report sent after the stop that the intake drops when ``report_ready`` rises is owed nothing;
       the wrapped window's flows each granted within 1,000 cycles of the enable and after the flow left on the
       pointer's bin, then every bin of the held ports empty; the idle flow's report granted within 400 cycles;
       the framer cases' checks
   * - ``+test=idle_refill +idle_cycles=1000``
     - port 0: a flow at 1,000 cycles a quantum with ``tau`` 2,000; frame syncs make the count of its grants
       stale for one whole frame, after which the timer brings the tag back into the window of the report rule;
       then idle for ``+idle_cycles`` (2\ :sup:`18` + 4,096 when absent), with frame syncs at the end where needed
       to put the tag in that window again. Ports 1 to 3 meanwhile run the three cases of the flow-ownership
       models, each round on fresh flows (see below)
     - the burst of five quanta at once and the rate after it; a report of five granted at once after the stale
       frame, which fails unless a refresh cleared the count within the frame; after the idle, a report of five
       hidden while the count is still owed, and granted at once after an idle of two frames or more, which
       fails if a ``tat`` was left to wrap
   * - ``+test=steady``
     - six flows on the four ports, one of each class at least, with a fixed demand of 3 to 40 quanta a frame;
       32 frames of 800 cycles, each started by ``pon_frame_sync``; every frame each flow's ONU reports its whole
       queue (see below)
     - from frame 4 on, no flow's grants fall further behind its demand than six frames of demand; no grant takes
       a flow's total beyond what its ONU had queued; prints each flow's grants for frames 0 to 15 and a
       ``BENCH steady`` line with its demand and the rate granted
   * - ``+test=bucket_room``
     - ``bucket_window`` and then ``room``, each after a power-up of its own, in one run, since sign-off takes at
       most twelve runs; each is also a run of its own
     - as in the two rows below
   * - ``+test=bucket_window``
     - port 0: ``tau`` 65,535, maximum grant 20, flow 7 of 1,000 cycles a quantum in a group that always passes,
       one report of 2,047 quanta in frame 3; port 3: ``tau`` 64,688, defer delay 20,428, flow 30 of interval 0 in a
       group 450,000 cycles ahead, reported with 100 quanta 48,000 cycles into the time base; ports 1 and 2: ``tau``
       65,535 and 65,515, four idle flows of interval 0 each reported once with 40 quanta from 70,500 cycles on;
       before that, port 2 holds eight flows of class 2 in one bin for a turn of the bins (section "Service pointer
       a turn behind")
     - flow 7's debit before each grant leads the time since its report by at most ``2 tau`` and a slot, each grant
       comes within 300 cycles of being due and, after the burst, grants come 20,000 cycles apart within a slot and
       300 cycles; flow 30 is deferred once every defer delay (two defers in the run) and granted nothing; each
       idle report is granted its 40 quanta at once, within the 18 cycles of the latency target; port 2's held
       flows are deferred 8 to 16 times in all after the enable and none is granted before the end of the run
   * - ``+test=room``
     - every port: group A with ``tat`` 450,000 cycles ahead, which defers every candidate, and 64 flows of random
       class in it, each reported with 2,047 quanta in frame 3; from 2,000 cycles later one flow of an open group
       every 200 cycles, 20 on each port, each of random class and backlog 1 to 20; port registers at their reset
       values
     - each open-group flow's first grant comes within 64 cycles for every flow queued ahead of it in its class,
       plus 64 and 300 cycles, and every flow is granted its whole backlog; every port defers group A candidates

The walk and the chain in ``stop`` both start the same way. Ports 2 and 3 report flows of one quantum into a group
whose bucket defers every candidate, with a defer delay of 0, so each flow keeps returning to the bin of ``now``.
Each port is then stopped with every flow in a bin, and the bench reads the bins of the slots since its first
report. Each class's service pointer stays on the first occupied one of them while the port is stopped, as long
as its lag is under two turns of the bins less a slot. The
flows are then placed by bin writes, each bin getting a list of one flow of its own class, and the group is opened.
The chain port is configured and collects first, and the walk port after it. With 128 bins the walk port's 512
flow writes take about 11,000 cycles, longer than the first group of 16 slots, and the release bench, which
configured both ports before either collected, failed ``stop`` at 128 bins on that ("port 2 class 0 collected in
slot 30, after the first group", with the chain's flows never granted). The same run failed the walk on the four
flows of bin 46, granted up to 10 cycles after the 300 that the walk then allowed at the enable, since the walk's
512 bin writes let many slots begin before the enable, and their flows were all due at once.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - Checked
   * - walk, port 3
     - 64 flows of each class, one written to every bin of every class, so that every occupancy bit is loaded
       by a bin write; the port then runs until the last bin's slot has come round
     - no grant before the enable; each flow granted exactly once, in the slot that its bin stands for (the first
       slot of that index from the service pointer on) within 300 cycles of its start, or, when that slot had
       already begun, within 300 cycles of the enable and four more for each flow then due, one decision each; a
       bin write that leaves its bit clear strands its flow for a whole turn
   * - chain, port 2
     - seven flows of each class; the port stays stopped until ``now`` is in slot 60, then one flow stays on the
       pointer's bin (written first, so the pointer stays) and the others go to two neighbouring bins in each later
       group of 16 bins, at bin 20, 36 and 52 plus twice the class; class weights 15, so each class runs its chain
       in consecutive decisions
     - no grant before the enable; every flow granted within 1,000 cycles of it, and within each class in bin
       order, so each step of the pointer into the next group of bins and then within it takes the next occupied
       bin; the flows must have collected in the first group of bins

The three cases of the flow-ownership models in ``idle_refill`` are:

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic on ports 1 to 3
     - Checked
   * - ``report_across_frame_boundary``
     - a flow granted one quantum for frame N + 1, then a report of two taken 1 to 9 ``clk_pon`` cycles after
       the frame sync that ends frame N + 1 was sampled, one offset per port and round
     - nothing more granted, since the report is judged in frame N + 2 or, before the port's frame start, in
       N + 1, and the count tagged N + 1 is fresh in both
   * - ``verdict_meets_waiting_report``
     - the flow's group closed, a report of three that bypasses and is deferred, and a second report of five
       taken 5 to 19 ``clk_pon`` cycles after the first, one offset per port and round, which covers the wheel
       of the verdict's write-back; then the group opened
     - a flow read shows state queued and backlog five, the port counts a defer for each round, each flow
       is then granted exactly five quanta and ends idle with no backlog
   * - ``no_candidate_decision_then_bypass``
     - flow A with one quantum left after its first grant, its next deadline half a slot ahead, and a report of
       one that is ignored while its count is fresh, so its dequeue at the slot start sends a candidate for that
       quantum; an idle due flow B reported 0 to 22 cycles after that slot start, one offset per port and round
     - B granted two quanta and A two, both idle with no backlog at the end

Backlogged flows
----------------

The ``steady`` run follows a flow that is never idle for long, as an ONU with constant traffic sees it. The bench
keeps one ONU queue for each flow. At each frame start the queue receives the flow's demand, and at the flow's own
offset in the frame the ONU sends a report of its whole queue (saturated at 2,047). A grant for frame ``g`` leaves
the queue in frame ``g``, so a report sent in frame ``k`` counts the grants for frames up to ``k`` as used and those
for ``k + 1`` as still queued. The flows are:

.. list-table::
   :header-rows: 1

   * - Port
     - Flow
     - Class
     - Demand, quanta a frame
     - Interval, cycles a quantum
     - Report offset, cycles
     - Maximum grant of the port
   * - 0
     - 200
     - 0
     - 10
     - 0
     - 150
     - 16
   * - 0
     - 201
     - 1
     - 3
     - 100
     - 400
     - 16
   * - 1
     - 210
     - 2
     - 25
     - 16
     - 250
     - 16
   * - 2
     - 220
     - 3
     - 40
     - 8
     - 300
     - 32
   * - 3
     - 230
     - 1
     - 7
     - 40
     - 200
     - 8
   * - 3
     - 231
     - 3
     - 16
     - 0
     - 500
     - 8

Two checks judge the grants against the demand, independently of the model. Let ``A(k)`` be the demand that has
reached a flow by the start of frame ``k`` (frame 0 is the first of the run) and ``G`` the quanta granted to it
so far:

- Rate. At each report from frame 4 on, ``A(k) - G`` is at most six frames of demand. "Interface", section "Lag
  and queue depth", grants every quantum for a frame at most six after the frame in which it arrived, or seven
  for a report judged before the port's frame start, which these reports never are (they come 150 cycles or more
  after it). A grant for frame ``j + 6`` is formed while ``j + 5`` is current, so before the report of frame
  ``k`` every quantum that arrived up to frame ``k - 6`` has been granted.
- No quantum twice. A grant for frame ``g`` was decided in frame ``g - 1``, from a report that held at most
  ``A(g - 1)`` quanta, so ``G`` after the grant is at most ``A(g - 1)``.

Each check prints its first failure for each flow with the frame and the figures. Frames are shortened to 800
cycles (``+frame_cycles``) by ``pon_frame_sync``, so that 32 frames (``+frames``) fit in the sign-off bench. The
rule of "Interface", section "Reports and backlog", counts frames and not cycles, so the length only changes how
often a refresh visits the flow, and every flow is accessed by its own report once a frame anyway. Every 50 frames,
and at the end, the bench reads each flow word and prints its backlog, outstanding count and tag.

Both checks were first run on a copy of the bench, not kept in the repository. With every report doubled, the
second check failed on all six flows in frame 1 (flow 200, for example, was granted 16 quanta for frame 1 with
10 arrived by frame 0). With reports of the demand received so far instead of the queue, which the
outstanding count then matches exactly, every flow was granted its full demand each frame with a lag of one frame,
and the run passed.

The bound assumes a port that grants each backlog within the frame in which the report sets it. Flows 201,
210, 220 and 230 are rate-limited, and in frames of 800 cycles their bursts of three or more frames of demand
take longer than a frame, so the flow is granted in two frames in a row and waits a frame longer for its next
report. They still stay within six frames of demand, at five at most (flow 210: 125 quanta for a demand of 25).

Frame syncs in ``meetings`` come every hundred cycles, faster than a refresh visits a flow, so its reports are
placed where the tag rule at the report alone decides whether a report sets the backlog.

Framer model
------------

Ports 1 to 3 of ``stop`` run the cases of the framer duties of "Interface" (sections "Report wait", "Grant
delivery" and "Relock") with a framer and ONU model of each port (``framer_model`` in the model package), for the
flows that a case hands to it. The ONU of such a flow receives quanta at the frame starts that the case chooses.
At the end of every frame it builds a report of its whole queue, before it uses the grants of that frame, and it
uses each grant at the end of the frame that it was placed in. Every report therefore counts the grants of its
own frame as still queued, the worst of the cases that "Interface", section "Reports and backlog", allows. The
framer sends ``pon_frame_sync`` every 1,000 cycles, puts each report on the link 24 cycles after the next pulse,
and holds each grant until the pulse that starts the frame in its frame field, where it gives the grant to the
ONU. Frames are counted by the framer's pulses. It performs four duties, and ``+framer_skip=NAME`` leaves one out:

.. list-table::
   :header-rows: 1

   * - Name
     - Duty
     - Without it
   * - ``report_wait``
     - a report received in frame ``b`` that is not on the link 128 cycles of ``clk_pon`` (97 core cycles) before
       frame ``b + 1`` ends is dropped
     - the report goes on the link when the framer gets to it
   * - ``grant_delivery``
     - a grant that reaches the framer after the pulse of the frame in its field is dropped
     - the grant is placed in the next frame
   * - ``relock_grants``
     - at a relock pulse every grant that the framer holds is discarded, and its frame numbers are taken from the
       next grant's field
     - the grants are kept and placed by the framer's own count
   * - ``relock_reports``
     - a report received before a relock pulse that is not on the link 97 cycles before it is dropped
     - the report goes on the link after the pulse

Three checks judge every case, besides the frame fields that each case expects of its flows' grants:

- No quantum twice. When a grant is placed, the ONU's unused grants together with it must not exceed its queue.
- Lag. At each pulse, every quantum that arrived six or more frames before has been placed, or ten in the frames
  after a relock or a core reset, which "Interface", section "Lag and queue depth", leaves out of its bound.
- Settled. At the end of its case every quantum that arrived has been placed once and sent.

Each case is named by the row of "Design review" that it covers. Frame ``a`` starts with the first pulse of the
cases, and frame ``n + 1`` is ended by the port's own count 14,687 cycles after it starts, so the pulse 500 cycles
later is a relock. It starts frame ``n + 3`` in the port's numbering, while the framer counts it as ``n + 2``.

.. list-table::
   :header-rows: 1

   * - Row
     - Port, flow
     - Case
     - Checked
   * - V14
     - 1, 470
     - one quantum in frame ``a``, granted for ``a + 2`` and used at its end; the report built at the end of
       ``a + 2`` waits at the framer for two pulses
     - the framer drops that report at its deadline; grants for ``a + 2`` only
   * - V21
     - 2, 480
     - one quantum in ``a``; ``grant_ready`` low from the pulse of ``a + 1`` until 50 cycles after that of
       ``a + 2``, so the grant for ``a + 2`` reaches the framer in its own frame
     - one late grant, dropped; the report judged in ``a + 4`` finds the count stale; grants for ``a + 2`` and
       ``a + 5``
   * - V26
     - 3, 490
     - one quantum in ``a``, granted for ``a + 2``; a second one in ``a + 2``, while the flow is idle with its count
       of ``a + 2``
     - the flow word reads idle with backlog 0 and a count of 1 tagged ``a + 2``; the reports judged in ``a + 2``
       and ``a + 3`` are ignored and the one judged in ``a + 4`` is taken; grants for ``a + 2`` and ``a + 5``
   * - V24
     - 3, 491
     - one quantum in ``n - 3``, granted for ``n - 1``; the port is stopped 300 cycles before ``n - 1`` ends, so
       the report built then waits on the link through ``n`` and the long frame ``n + 1``; the port is enabled
       again 100 cycles after the relock pulse
     - the flow word read late in ``n + 1`` shows the count of ``n - 1`` cleared, since the refresh runs while
       the port is stopped; the intake drops the waiting report at the restart; grants for ``n - 1`` only
   * - M6
     - 2, 481
     - one quantum in ``n - 1``, granted for ``n + 1``, which the ONU uses at the relock; the report built there
       counts it as queued
     - the framer drops that report; grants for ``n + 1`` only
   * - M4
     - 1, 471
     - one quantum in ``n``, granted for ``n + 2`` from the report judged in the long frame, so the grant is held
       at the framer across the relock
     - the framer discards it; the report judged in ``n + 4`` finds the count stale; grants for ``n + 2`` and
       ``n + 5``
   * - V8
     - 1, 472 and 473
     - at the end of the run: 473 granted for ``k + 2`` and placed at the ONU, 472 granted for ``k + 3`` and held
       at the framer, when ``rst_core_n`` falls for 18 cycles, with 16 flows of ports 2 and 3 owed quanta; the
       framer places both grants by its own count, and both ONUs report their quanta as queued in the port's
       frames 1 and 2 after the reset
     - no grant of either flow after the reset; both settled

Before the core reset the framers number their frames as the port does again, since the port's own count has
started frames while no pulse came. A first version of the case left that out, and its no-quantum-twice check
failed on both flows, placed a second time for the port's frame 4 after the reset.

``scripts/framer_duties.sh`` builds the bench with ``scripts/long_bench.sh`` in ``build/framer_duties/`` (or the
folder that ``FRAMER_DUTIES_OUT`` names) and runs ``stop`` with every duty, which must pass. It then runs ``stop``
once with each duty left out, and fails unless each of those runs ends with ``BENCH FAIL`` and its
no-quantum-twice check fails on the flow of that duty's case. Its runs on this bench failed as follows, the same
on a build of this bench outside the script:

.. list-table::
   :header-rows: 1

   * - Left out
     - First failing check
   * - ``report_wait``
     - ``framer 1 flow 470: grant of 1 placed in frame 14 while the ONU holds 0 quanta and 0 of unused grants, so
       a quantum is granted twice``
   * - ``grant_delivery``
     - ``framer 2 flow 480: grant of 1 placed in frame 14 while the ONU holds 0 quanta ...``
   * - ``relock_grants``
     - ``framer 1 flow 471: grant of 1 placed in frame 25 while the ONU holds 0 quanta ...``
   * - ``relock_reports``
     - ``framer 2 flow 481: grant of 1 placed in frame 24 while the ONU holds 0 quanta ...``

Wrapped window and long idle
----------------------------

The find-first over a class's whole window is used only when the window wraps past the last bin and no occupied
eligible bin lies at or above the service pointer. The pointer moves once every four cycles to the first eligible
occupied bin, or with none to the slot of ``now``, so it never lies after ``now``, and no configuration access sets
it. A bin write only loads the occupancy bit. The window therefore wraps only once ``now`` is in a later turn of the
bins (65,536 cycles) than the pointer, and a flow below the pointer is reached only with ``now`` in the second
turn's slot of its bin or later.

``stop`` therefore holds pointers twice. In the first hold, ports 0 and 1 stop in the slot of bin
``BINS_PER_CLASS - 2`` (62, or 126 with 128 bins), with two flows of each class collected in that bin, and stay
stopped while the chain and the walk run. Each class's pointer stays on that bin. Once ``now`` is in the second
turn's slot of the highest bin of the hold in the table below, the pointer's bin is rewritten to hold the head of
its list alone, the tail is written to the class's bin below the pointer, the group is opened and the ports enabled
with class weights of 15. In the second hold, port 0 alone stops in the second turn's slot of bin
``BINS_PER_CLASS - 1`` with two other flows of each class and stays stopped while ports 1 to 3 run the framer
cases. It is released in the same way once they have ended, with ``now`` in the third turn. The bins are chosen so
that each class's tree is walked on a different path in each port and hold.

.. list-table::
   :header-rows: 1

   * - Hold, port
     - Class 0
     - Class 1
     - Class 2
     - Class 3
   * - first, port 0
     - 42 (106)
     - 57 (121)
     - 60 (60)
     - 56 (120)
   * - first, port 1
     - 34 (98)
     - 49 (113)
     - 60 (124)
     - 59 (123)
   * - second, port 0
     - 15 (47)
     - 23 (55)
     - 32 (64)
     - 30 (62)

The bins are given for 64 bins, and for 128 bins in parentheses. With 128 bins three class-2 bins matter: bin 60
of port 0 walks the node of bins 60 to 63, bin 124 of port 1 lies just below the pointer and is reached only after
about 125 slots of the hold, and bin 64 of the second hold is the only wrapped decision of port 0 whose bin has
the top index bit set.

Each class first takes the flow on the pointer's bin and then, with that bin empty, the flow below the pointer,
which only a correct find-first over the wrapped window reaches. Both must be granted within 1,000 cycles of the
enable, in that order. The weights make the two decisions of a class consecutive, so that the second one's bin
comes from the find-first over the wrapped window. If that bin were chosen while the port was stopped, it would
only move the pointer, and a wrong bin below the right one would be corrected by the pointer's next move four
cycles later without any decision being taken there. A decision on a wrong, empty bin leaves a count in it, so
once every flow is granted the bench reads every bin of the held ports (256, or 512 with 128 bins, for each port)
and requires each to count no flow. After the first hold the bins where port 0 is already parked again are left to
the second park's own check, which requires exactly its two flows there. A wrong bin above the right one moves the
pointer past the flow, which then waits for a whole turn.

Each class's tree is walked on three paths per run, so a fault of the tree elsewhere is not reached (section "Not
checked"). The first hold ends with ``now`` in the second turn's slot 124 with 64 bins and 252 with 128, and the
second in slot 167 with 64 bins and 351 with 128, when the framer cases end. ``stop`` takes 184,576 cycles with
64 bins and 197,392 with 128 (section "Run time"). Before port 1 was held, the framer cases ran during the first
hold, and the run took 145,300 and 145,312 cycles. Without the wrapped window and the long idle it took 74,989
cycles.

Port 0's flow 450 (1,000 cycles a quantum) is last accessed by the report of zero in frame 3 of the power-up, and
from then on only refreshed. A flow write changes only the configuration fields ("Interface", section "Port
tables (target 0 to 3)"), so ``tat`` cannot be moved by configuration and the idle must be real. After the
second hold, at least 2\ :sup:`17` + 2,000 cycles after the end of the power-up (172,381 cycles with 64 bins and
185,176 with 128), the flow is reported with one quantum and must be granted within 400 cycles (16 and 17 cycles in
the runs). Without the refresh its ``tat`` would then read as about 90,000 or 77,000 cycles ahead of ``now``, and
the report would wait for a bin.

Service pointer a turn behind
-----------------------------

A class's service pointer stays on its first eligible occupied bin while the port is stopped, until it lags ``now``
by two turns less a slot, so a stop of more than a turn with flows in a bin leaves the pointer a whole turn behind
``now``, and every bin of the class is eligible. A deadline up to 65,535 cycles ahead of ``now`` then lies up to
132,095 cycles past the pointer, beyond the 131,072 cycles that a signed slot distance resolves, and the
insert must still clamp it to the last bin of the window (design review P4). A flow dequeued while its deadline
lies in a later slot than ``now`` gets no candidate ("Interface", section "Bins and decisions"), so a deadline from
``tat`` that is placed too early costs a decision but no grant. Only a defer gives so far a deadline to a flow whose
``tat`` is due, and that flow is sent as soon as its bin is reached.

``bucket_window`` therefore reaches the case on port 2 before its idle reports. The port reports flows 20 to 27
(class 2, interval 0) with one quantum each, 64 cycles after the start of the slot at cycle 4,096 of the time base
(slot 4 with 64 bins, slot 8 with 128), in a group 450,000 cycles ahead and with a defer delay of 0, so that each
flow returns to the bin of that slot until the port is stopped in it. That bin must then hold all eight. The defer
delay is set to 65,535, and the port is enabled 64 cycles after ``now`` reaches 4,096 + 2\ :sup:`17` - 65,535 =
69,633, so every defer from the enable on queues its flow at least 2\ :sup:`17` cycles past the pointer's slot.
The group is opened 500 cycles after the enable.

Each flow is sent from the pointer's bin, deferred and placed in the last bin of the window, a turn less a slot
past the pointer, which is eligible at once. Sent from there and deferred again, or deferred for the first time
after the pointer has moved to that bin, it is placed at least two turns less two slots past the pointer's slot
(slot 130 with 64 bins, 262 with 128), about a turn ahead of ``now``. The run requires 8 to 16 defers on the port
from the enable to its end, and no grant of the eight flows before that slot begins (cycle 133,120 or 134,144 of
the time base), so none within the run. ``scripts/long_bench.sh +test=bucket_window`` at commit 67eb984 gave 12
defers and no grant at both settings. For the case the idle reports of ports 1 and 2 and the end of the run moved
2,500 cycles later, from 68,000 and 70,500 cycles of the time base, which took ``bucket_window`` from 70,568 to
73,079 core cycles at both settings.

Stop longer than 2\ :sup:`18` cycles
------------------------------------

A pointer held on a bin that no decision takes from falls behind ``now`` until its lag reaches two turns of the
bins less a slot, and then moves a turn further each time it moves ("Specification", section "Bucket times").
``long_stop`` holds one so long that a lag taken modulo 2\ :sup:`18` cycles would read as two or three slots. It
is not in the sign-off list, for its length; ``scripts/long_bench.sh +test=long_stop`` runs it, and CI runs it at
both settings as steps ``long_stop`` and ``long_stop_128``. The run was written with the RTL at hand, after the
pointer's move was changed.

Port 1 has ``tau`` 0, a maximum grant of 60 and 16 flows of class 1 (flows 200 to 215) in a group that always
passes, with intervals of 50 to 995 cycles a quantum in steps of 63. Each is reported with 120 quanta in frame 3 and
granted 60 at once, and then waits in its bin with its deadline one debit of 3,000 to 59,700 cycles after that
grant. The port is stopped within a few hundred cycles, and no grant is allowed until it is enabled again, when
``now`` is 2\ :sup:`18` cycles and two and a half slots past the earliest deadline (reckoned from the first grant's
arrival at the framer). Every deadline has then passed, so every flow's second grant must come within 150 cycles
of the enable: sixteen decisions four cycles apart, the grant latency and the grant FIFO's crossing, which is less
than a slot. The run ends with the usual check that no flow gets more than its 120 quanta.

At commit d2884e4, ``scripts/long_bench.sh +test=long_stop`` passed at both settings, the second grants coming at
most 87 cycles after the enable (271,893 core cycles, 31 seconds, with 64 bins; 270,617 cycles, 60 seconds, with
128, on a machine running two layouts). The same bench with the RTL of the commit before it failed at both
settings: 15 of the 16 flows came more than 150 cycles late, the last 53,279 cycles after the enable with 64 bins
and 55,067 with 128.

Model checks
------------

The model keeps, for each flow, an upper bound on its backlog, a lower bound on its outstanding count and ``tat``,
and for each group a lower bound on ``tat``. Every grant is checked against them:

- its size is at least one and at most the port's maximum grant;
- its size is at most the backlog, or the backlog before a report that may have landed after the dequeue;
- the flow's deadline ``tat - tau`` is at most one bin width (512 or 1,024 cycles) after the cycle it is seen;
- its group's ``tat - tau`` is at most the cycle it is seen, for a group with a non-zero interval;
- its frame is the one after the frame current when it was decided, it starts where the grant before it in the
  frame ended (at 0 for the first), and it ends at quantum 1,214 or earlier.

Because the bench sees a grant only on the framer link, the cycle of its verdict is known only within a window. The
model takes the earliest possible verdict for every bucket update and the latest for every comparison, so each
check can pass a faulty design near its limit but never fails a correct one. The windows are:

.. list-table::
   :header-rows: 1

   * - Allowance
     - Cycles
     - Use
   * - verdict to framer link
     - 24, plus the time the link was held by ``grant_ready``
     - earliest verdict of a grant
   * - dequeue to verdict
     - 16
     - which reports may have reached the flow word after its dequeue
   * - report accepted to flow-table write
     - 40
     - which frame was current for the outstanding-count rule
   * - frame start uncertainty
     - 8
     - frame numbers near a frame start, after ``pon_frame_sync`` (4 cycles; a pulse within 16 cycles of a frame
       start only moves it)
   * - group check
     - 16
     - ports' grants of one group seen in another order than the shaper served them

A report sets the model's backlog when the count is zero or stale in any frame that may be current at its verdict,
and otherwise keeps it, so the model keeps the larger of the two where the frame is uncertain. After a core reset
it ignores every report until frame 3. The bench calls two hooks of the model. ``ready_restored`` is called when
``report_ready`` rises after a reset of either clock or a stop while ``report_valid`` was high in the
``clk_pon`` cycle before, so the model drops the next report as the intake does. An enable that finds
``report_ready`` already high drops nothing. ``restarted`` is called when a port is enabled again, and for every
flow reported since the stop it keeps the larger of the backlog before and after that report, because the bench
cannot tell whether the report left the intake FIFO before the stop or was dropped with the FIFO's contents.

Idle-flow latency
-----------------

The specification's figure runs from the report leaving the intake FIFO to its grant entering the grant FIFO.
Both ends are inside the design, so the bench reaches them through the edge counts of the two crossings that
"Interface" gives (section Top level ports), and through the times of the clock edges that it generates itself.
Core edge ``k`` is the rising edge of ``clk_core`` that completes core cycle ``k``.

- Start. The report is accepted at a ``clk_pon`` edge at time ``ta``. It leaves the intake FIFO at the second
  ``clk_core`` edge after ``ta``, so the start is core edge ``K + 2``, where ``K`` is the last core edge at or
  before ``ta``.
- End. ``grant_valid`` is first sampled high at ``clk_pon`` edge ``j + 1``, so it rose at edge ``j``. A grant
  written at a core edge ``tw`` raises ``grant_valid`` at the third ``clk_pon`` edge after ``tw`` on an idle link,
  so ``tw`` lies at or after ``clk_pon`` edge ``j - 3`` and before edge ``j - 2``. The end is the latest core edge
  strictly before ``clk_pon`` edge ``j - 2``.

``FIGURE grant_latency_cycles`` is the worst end minus start over the run. Since the true write edge is never
later than the end taken, the figure is an upper bound of the specification's figure. One ``clk_pon`` period is
shorter than a core period, so at most one core edge lies between ``clk_pon`` edges ``j - 3`` and ``j - 2``, and
the bench checks that one does. The end is then the write edge itself, as long as the crossings keep the edge
counts that "Interface" states. Each sample is also checked to come from an idle link, with the grant taken at
the first edge after ``grant_valid`` rose. The latency seen at the framer links, from the accepting edge to the
edge where the grant is taken, both counted in completed core cycles, is printed on an ``INFO`` line of its own
(14 to 17 cycles, against 10 to 13 for the figure). The phase of a report in the wheel and in the refresh period is taken as
its acceptance cycle modulo 4 and modulo 28, which is the phase inside the design plus a fixed offset and the
crossing's jitter of one cycle.

Throughput
----------

``FIGURE frame_cycles`` is, for the slowest port, the count of ``clk_core`` cycles from the first to the last grant
of a frame of 1,215 one-quantum grants, both included, counted at the edges where the grants are taken. Since every
grant takes the same path from its decision to the link, this equals the span from the first decision to the last
within the crossing's jitter of one cycle. A loop that decides every four cycles gives 4,857, and each lost wheel
adds four.

Checks seen to fail
-------------------

Each check of the model was seen to fail once on a copy of the bench, not kept in the repository, that falsified one
input: a grant start moved by one quantum (gap and overlap), a grant taken twice (overlap and backlog), a size
increased by one (maximum grant and backlog), a frame number increased by one (frame number and first start), every
report halved (backlog), the port's ``tau`` taken as 0 (flow rate), a group interval taken four times as long (group
rate), and the group 7 hold started 400 cycles early (written bucket). Each gave ``BENCH FAIL`` with the expected
message, and the unaltered copy passed.

The checks of the three flow-ownership cases were seen to fail in the same way, on one copy that expected three
quanta in all after the report across the frame boundary (as a rule that clears the count of frame ``f - 1``
would grant), a backlog of three (the first report's) in the flow read at the verdict, and one quantum for flow
B. The run gave ``BENCH FAIL`` with nine, fifteen and twelve failed checks of those three kinds, one per port and
round. ``scripts/long_bench.sh +test=no_such_run`` built the bench, printed ``BENCH FAIL`` for the unknown run
and exited with status 1.

The checks of the report rule were seen to fail on one copy of the bench that falsified four inputs. With the
three pulses placed before the frame-0 reports of ``reset_core``, so that the ONU's pre-reset figure of 30 is
judged in frame 3, the check of frame 0 failed on every port ("port 0 granted 100 times on reports judged while
the sweep's count is fresh") and the run reached its watchdog. With the report of ``reset_pon`` sent after the
reset instead of waiting through it, so that its valid rises after ready, its flow was granted ("port 0 flow
100: 3 quanta granted, expected 0"). With the report of zero in ``meetings`` sent 300 ``clk_pon`` cycles after
the report of 400, no round met a verdict ("no report of zero met a verdict in flight"). With one more frame
start before the report of two across the boundary in ``idle_refill``, the report found the count stale and
each flow was granted 3 quanta where 1 was expected. Each of the four runs gave ``BENCH FAIL``.

The frame-length check of ``config`` was seen to fail on a copy of the RTL outside the repository in which
``long_frame`` resets to 1, so that the long frame comes first. ``scripts/long_bench.sh +test=config``, from that
copy with the bench of commit 341ebc4, gave ``BENCH FAIL`` with one failed check ("frame length check: frame 0 at
edge 14690 after the core reset, expected 1"), and the unaltered RTL passed with the frame number seen to step
within edges 14,684 to 14,690 and 29,378 to 29,384 after the release. A monitor of the frame timer's count in
another such copy, not kept, saw it step to 1 at the 14,690th edge and to 2 at the 29,378th.

The wrapped window of ``stop`` was seen to fail on the partition's mutant 104 of sign-off's mutation check
(section "Surviving mutants of the release draws"). The check of the long idle was seen to fail on a copy of the
RTL outside the repository whose refresh leaves ``tat`` as it was: the report after the idle was not granted ("port
0 flow 450: 0 quanta granted, expected 1"), and the unaltered RTL passed.

The checks that the framer cases and ``reset_pon`` add were seen to fail on one copy of the bench outside the
repository, built from the bench of commit be2d648. It expected one more dropped report, late grant, discarded
grant and intake drop than the cases give, the count of the idle flow of V26 tagged one frame later and that of
V24 not cleared, a lag of two frames, the report of ``reset_pon`` taken one edge after ready was seen rather than
two, and the wrapped window's grants within 10 cycles. ``stop`` gave ``BENCH FAIL`` with 13 failed checks, each
kind among them ("framer 2 flow 480: 0 quanta placed by frame 11, 1 arrived 2 or more frames before", "port 3: the
intake dropped 1 reports at the restart, expected 1", the message keeping the unaltered figure), and
``reset_pon`` with two ("port 2: report presented when ready was seen at framer cycle 8378 taken at 8380"). The
no-quantum-twice, frame-field and settled checks of the framer cases fail in the runs of
``scripts/framer_duties.sh`` (section "Framer model").

The checks of the walk and the chain in ``stop`` were seen to fail on designs from the sign-off's mutation check.
With the bin write's load of the occupancy bit of class 2 bin 8 removed, or with the loaded value of class 3
bin 34 inverted, the walk reported that flow with no grant. With the compare of the upper index bits inverted in
the eligibility of class 0 bin 52, the chain reported the flow of bin 53 granted before that of bin 52. A copy of
the bench that expected one flow more in the collected bins and required the collection before slot 0 gave
``BENCH FAIL`` with both messages, on each port and each class.

The wrapped decisions and bin reads of ``stop`` and the stepping flows of ``one_bin`` were seen to fail on the
derivative's mutants inside sign-off's mutant checks of the table in section "Surviving mutants of the 128-bin
derivative", and before that on benches built outside the repository from sign-off's mutated netlists, with the
derivative's define, and run with ``+signoff_mutant=N``. The bin reads failed on partition mutant 27 ("wrap: port
0 class 0 bin 104 holds 1023 flows once every flow is idle") and the wrapped flow's grant on partition mutant 107
("wrap: port 0 class 2 flow 306 in bin 60: 0 quanta, the last seen at -1000000, expected one within 1000 cycles of
127709"). The bin reads failed on top mutant 24 ("wrap: port 1 class 2 bin 126 holds 853 flows once every flow is
idle") and on top mutant 91 ("wrap: port 0 class 2 bin 0 holds 1023 flows once every flow is idle"), with the
holds of the present bench. ``one_bin`` failed on top mutants 29 and 100 (messages in that section). In the
release's check at 2c102e3 the bin reads failed on partition mutant 104 ("wrap: port 0 class 2 bin 59 holds 1023
flows once every flow is idle"). Every run of the sign-off checks passed with no mutant.

The check of the service pointer a turn behind was seen to fail on a copy of the RTL outside the repository whose
insert takes the clamp of commit 2035f8f, which reads a deadline as before the pointer whenever the sign bit of its
slot distance is set. The flows were put back in the pointer's bin after each defer and sent every few wheels.
``scripts/long_bench.sh +test=bucket_window`` gave ``BENCH FAIL`` at both settings with 126 defers and all eight
flows granted within 30 cycles of their group's opening ("turn: port 2 flow 20 granted at cycle 70270, before its
bin's slot begins at cycle 133150", 134174 with 128 bins), and the unaltered RTL passed.

Run time
--------

Sign-off runs the twelve runs of the table other than ``bucket_window`` and ``room``, with ``+idle_cycles=1000`` for
``idle_refill``. ``bucket_window``
(70,568 core cycles) and ``room`` (16,840 with 64 bins and 16,507 with 128) took 9.8 and 2.3 seconds at 64 bins,
each alone from ``scripts/long_bench.sh``'s build of the RTL of commit 14397c9, with two layout runs on the machine,
and are not in the table below. With the case of section "Service pointer a turn behind", ``bucket_window`` takes
73,079 core cycles at both settings and ``bucket_room`` 89,752 with 64 bins and 89,645 with 128. From the builds of
``scripts/long_bench.sh`` at commit 67eb984, run one after another at a load average of 22 to 27, they took 9.0 and
10.5 seconds with 64 bins and 17.0 and 23.4 with 128. The figures below are from ``signoff run signoff/NAME.toml
--only lock,design,bench -j 3`` at each level and setting, run one after another at commit 11b5d37 on 15 cores with
other work on the machine. Sign-off gave the runs' total as 35.0 seconds at the partition and 25.8 at the top with
64 bins, and 47.9 and 60.2 seconds with 128 bins, where it noted them as over their budget of 40 seconds. The
seconds vary with that load: the same runs at commit 2c102e3, which differ only in the traffic of ``one_bin`` with
128 bins, gave 30.0, 26.2, 53.6 and 49.2 seconds at a load average of about 6, and ``stop`` with 128 bins took 23.9
seconds there at the partition and 18.6 here. At commit be2d648, with a load average of 9 to 16, the totals were
29.8, 31.5, 49.5 and 57.1 seconds. The release bench at 64 bins took 26.4 seconds at the partition on the same
machine with a load average under 2.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles, 64 bins
     - Seconds, partition
     - Seconds, top
     - Core cycles, 128 bins
     - Seconds, partition
     - Seconds, top
   * - ``workload``
     - 13,505
     - 1.1
     - 1.1
     - 13,508
     - 1.9
     - 2.1
   * - ``latency``
     - 18,662
     - 2.2
     - 1.5
     - 16,615
     - 2.1
     - 3.0
   * - ``config``
     - 7,252
     - 0.8
     - 0.5
     - 7,243
     - 0.9
     - 1.0
   * - ``reset_core``
     - 18,278
     - 1.5
     - 1.3
     - 18,352
     - 2.4
     - 3.3
   * - ``reset_pon``
     - 9,668
     - 0.9
     - 0.8
     - 9,714
     - 1.8
     - 1.7
   * - ``defer``
     - 13,256
     - 1.4
     - 1.0
     - 14,508
     - 2.0
     - 2.9
   * - ``one_bin``
     - 68,074
     - 5.6
     - 4.7
     - 68,078
     - 9.3
     - 13.1
   * - ``meetings``
     - 16,588
     - 1.9
     - 1.2
     - 16,588
     - 2.2
     - 2.9
   * - ``stop``
     - 145,300
     - 14.7
     - 9.9
     - 145,312
     - 18.6
     - 21.5
   * - ``idle_refill +idle_cycles=1000``
     - 23,881
     - 2.3
     - 1.7
     - 23,873
     - 2.9
     - 4.6
   * - ``steady``
     - 29,680
     - 2.6
     - 2.1
     - 29,680
     - 3.7
     - 4.1

The runs take 364,144 cycles together at 64 bins and 363,471 at 128, against 293,993 for the release bench. A cycle
at 128 bins costs about 1.6 times one at 64, since the bitmap, its find-first trees and the eligibility masks are
twice as wide. ``stop`` grew from 74,989 to 145,300 cycles for the wrapped window and the long idle, which cannot be
shorter (section "Wrapped window and long idle"). Holding port 1 in the first hold moved the framer cases after it,
with the second hold of port 0 in the time that they take, and took ``stop`` to 184,576 cycles at 64 bins and
197,392 at 128, so the runs now take 403,420 and 415,551 cycles together. In the bench checks at that bench
(``-j 1``, load average 15 to 20), ``stop`` took 29.0 seconds of 65 at the partition and 25.2 of 60 at the top with
64 bins, and 56.6 of 125 and 55.9 of 122 with 128. The table keeps the figures of 11b5d37. With 128
bins the eleven runs stay over 40 seconds, as the release bench's were already. Its ``stop`` ran 81,081 cycles there
before it failed, which, scaled by the cycles of this run, puts its total at about 41 seconds at the partition and
48 at the top under the same load, an estimate and not a run. The clearing of the sweep's counts costs about 2,300
cycles in each run but ``config``, and ``reset_core`` waits through frames 0 to 2 and then grants the rest of each
flow's 30 quanta at 100 cycles a quantum. The frame-length check keeps ``config`` without a pulse through the first two frames
after the reset, so from commit 341ebc4 the run takes 29,439 core cycles at both settings, about 22,200 more than
before. In ``signoff run signoff/NAME.toml --only lock,design,bench --out FOLDER -j 3`` at that commit, beside
sign-off's mutant check of the top (load average about 13), ``config`` took 2.4 seconds at the partition and 4.1 at the top
with 64 bins and 4.9 at the partition with 128, where the runs took 42, 52 and 90 seconds in all. It is the one run
without a pulse, and the check adds only the wait for the second frame end and four reads. In the sign-off runs at be2d648 the coverage check covered lines and
branches to 99.9% and 98.7% at the partition and to 99.7% and 98.3% at the top with 64 bins, and to 99.9% and 98.5%,
and 99.7% and 98.1%, with 128. ``one_bin`` and ``stop`` are long because a bin's slot comes round once in 65,536
cycles, so only a run that long reaches every bin of the find-first and the bitmap. The stale frame of
``idle_refill`` needs one whole frame, so the three flow-ownership cases run beside it on ports 1 to 3 rather than
in a run of their own. Ports that wait for their totals settle once, after the last of them, rather than one after
another.

With 128 bins the faster stepping flows of ports 0 and 1 give ``one_bin`` 1,968 grants, where the bench of be2d648
gave 1,664. A form of the bench with the faster flows of all four ports at 170 cycles a quantum (2,272 grants) was
timed against the bench of be2d648 at 128 bins, on one build of each made as ``scripts/long_bench.sh`` makes it,
taking turns, twice, at a load average of 9 to 13. ``one_bin`` took 16.6 and 16.5 seconds before and 17.3 and 18.9
after, and ``stop`` 35.3 and 38.4 before and 37.5 and 36.2 after, so the cost was about a second in ``one_bin``.
The present form, with fewer grants, was not timed that way. With 64 bins the stepping flows are as before.

``scripts/long_bench.sh`` builds the same bench from the files of the top's design description, the kit's SRAM
models and the kit's clock gate, in ``build/long_bench/`` or in the folder that ``LONG_BENCH_OUT`` names, and runs
``+test=idle_refill +idle_cycles=300000`` (other plusargs on its command line replace these). It fails unless the
last line of the run, before the simulator's own report, is ``BENCH PASS``. CI runs it as a step of its own. The
full idle checks that a flow idle for more than 2\ :sup:`18` cycles gets its full burst again, so its ``tat`` was
kept within the compare window and its count cleared.

Two more scripts use the same build, each in a folder of its own so that they can run beside the first:

.. code-block:: sh

   LONG_BENCH_OUT=build/long_steady scripts/long_bench.sh +test=steady +frames=500
   scripts/framer_duties.sh

The first runs ``steady`` for 500 frames (405,036 cycles, 77 seconds) and passes on the RTL of the new report
rule, with every flow within its six frames of demand at the end as at the start ("Backlogged flow bench"). The
second is described in section "Framer model". The default ``idle_refill`` long run (322,969 cycles, 66 seconds)
was last run on the bench before the framer model, from a build made with the script's own Verilator command and
run with the script's plusargs, not through the script itself.

Surviving mutants
-----------------

The counts and numbers of this section are those of sign-off's mutant check at commit 2f165da, run as ``signoff
run signoff/NAME.toml --only lock,design,bench,mutants --out FOLDER -j 3`` for the partition with 64 and with 128
bins and for the top with 64 bins, each in a folder of its own and one after the other, on 15 cores with other work
on the machine. With no mutant every run passed in each check.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Seconds
   * - partition, 64 bins
     - 28 of 30, one more proved equivalent
     - 15 of 20
     - 484
   * - partition, 128 bins
     - 28 of 30, one more proved equivalent and one set aside
     - 17 of 20
     - 572
   * - top, 64 bins
     - 28 of 30, one more proved equivalent
     - 19 of 20, one set aside
     - 606

A second run of the same checks, on the same RTL and bench (the commits since 2f165da change only this manual),
gave the same counts at the partition at both settings (482 and 677 seconds) and the same survivors. At 64 bins
the partition's check then listed its mutant 1, the load enable of ``verdict_flow`` of the 128-bin draw, as set
aside, and its mutants 15, 26, 27 and 31 differed from the first run's. The top's check gave 28 of 30 and 18 of 20
(683 seconds), since it did not finish the analysis that set mutant 91 aside in the first run and left it a
survivor.

The release 1.4 runs (run record "Release 1.4") drew again on the RTL of d2884e4, whose decision loop has more
lines, and every survivor is a change read below. Partition, 64 bins: 28 of 30 (one more proved equivalent) and 16
of 20, survivors 5, 14, 92, 95, 107 and 109, the changes of rows 5, 14, 92, 95, 106 and 108. Partition, 128 bins:
28 of 30 (one more proved equivalent and one set aside) and 17 of 20, survivors 4, 14, 93, 95 and 108, those of
rows 4, 14, 93, 95 and 107. Top, 64 bins: 29 of 30 and 19 of 20 (one more proved equivalent in each), survivors 17
and 108. Top, 128 bins: 29 of 30 and 19 of 20, survivors 17 and 93, the lost reset of port 0's ``report_read``
read in row "top 91". The draw's mutant on the pointer's move (partition 99 at 64 bins, a bit of the moved slot
stuck at 1) was caught by ``one_bin``.

Each survivor was read against the RTL and the documents. Top mutant 13 is now caught, since "Interface" gives
the order of the frame lengths after a core reset and ``config`` checks it (see its row). None of the others is
caught by a check written from the specification. Three premises carry most of the findings.

- The wheel's rhythm. The top's rotation count and each partition's phase count leave the core reset at the same
  edge, since both reset synchronizers have the same depth and sample the same port. The strobe of port ``n``
  reaches its partition in cycle ``n + 1`` after the release, in phase ``n + 1`` modulo 4, and from then on only in
  phase 3, or not at all when the top withholds it ("Interface", section "Port link timing"). The first strobe of
  ports 0, 1 and 3 therefore moves the phase, but it comes during the sweep, when no report slot, insert, dequeue
  or configuration access runs. From the end of the sweep the phases follow each other in order. A strobe out of
  this rhythm at the partition's own ports would show the mutants that rest on it, but the top never drives one,
  and the bench reaches the partition only through the top.
- Lost resets of pipeline stages. The internal core reset is asserted on a clock edge and lasts at least one cycle
  (the clocks run for at least four cycles of a reset, "Interface", section "Resets"). A stage whose input is a
  function of registers held by the same reset takes its reset value at the first edge inside the reset. In the
  cycle before that edge its old value reaches only registers that the reset holds and clock gate enables that the
  reset already holds open, and the early reset has dropped the SRAM enables a cycle before. At the release the
  stage still holds its reset value. A reset of ``clk_pon`` alone does not reach these stages, and the order in
  which the two resets end does not matter to them. The bench passes this cycle at power-up (both resets,
  ``clk_pon`` released first), in ``reset_core`` (18 cycles in mid-traffic) and at the core reset that ends
  ``stop``.
- The next table's capture. ``next_captured`` is read only in phase 2, by the resolve of a dequeue that read the
  next pointer in phase 0, and in phase 0, by the response to a configuration read made in phase 2. The read is
  made whenever the capture is used, since the next table's enable takes the same terms as
  ``dequeue_needs_next`` and ``config_next_read``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level, number
     - Change
     - Finding
   * - partition 5 (64 bins), 4 (128 bins)
     - ``slot_strobe`` stuck at 0 in the wheel count's enable (``shaper_link``)
     - Equivalent at the top's ports. The wheel then steps only in phase 3, so the first strobe of ports 0, 1 and 3
       leaves it one lower for good. The wheel is read only as the wheel plus a constant, to pick entries of the
       in-flight buffer (allocation, bypass, unsent, product, verdict and release selects and the forwarding
       compare). The entries are all cleared and free during the sweep, so the mutant runs the same buffer with
       every entry's number one lower. At most one entry holds a flow, since a flow in flight is in no bin and a
       bypass needs an idle flow, so the order of the forwarding compare never matters.
   * - partition 14 (64 and 128 bins), top 17 (port 3)
     - ``!write`` stuck at 1 at the next table's ``A_REN`` (``sram_next``)
     - Equivalent at the top's ports. The kit's model then drives each written word on ``A_DOUT``
       (write-through). The report insert write of phase 1 reaches the capture in phase 3, the requeue insert
       write of phase 3 in phase 1, and a configuration write of phase 2 in phase 0, which answers no read, since
       a write's response carries data 0. None of them is the last access before a use of the capture.
   * - partition 92 (64 bins), 93 (128 bins)
     - ``phase == 2'd3`` stuck at 1 as the load enable of ``slot_hits`` (``flow_pipeline``)
     - Equivalent at the top's ports. ``slot_hits`` is loaded in every cycle from the same input, and it is read
       only with ``slot_compute``, which is high only in phase 0 (R3). There both designs hold the value loaded
       at the end of phase 3.
   * - partition 95 (64 and 128 bins)
     - ``dequeue_compute`` never reset (``flow_pipeline``)
     - Equivalent. It loads ``dequeue_output``, which the reset holds at 0. Its old value reaches
       ``room_spent``, the pending candidate, the commit to the grant former and the multiplier, the entry
       enables and ``busy`` (the stopped status), all held by the same reset, and the in-flight assertion, which
       waits for the reset's end.
   * - partition 108 (64 bins)
     - ``dequeue_read`` never reset (``bin_lists``)
     - Equivalent. It loads ``(phase == 2'd0) && decision_start``, and a decision needs the port enabled, which
       the reset clears. Its old value reaches only ``dequeue_output`` and ``busy``, both held by the reset.
   * - partition 106 (64 bins), 107 (128 bins)
     - ``slot_op == OP_CONFIG`` stuck at 1 in ``slot_write`` (``flow_pipeline``)
     - Equivalent at the top's ports. ``slot_write`` then takes ``slot_write_only`` for any operation, which
       changes it only for a slot with no operation. ``slot_compute`` is high two edges after ``slot_read``, which
       is set only at the phase-1 edge that loads ``slot_op`` with an operation, and ``slot_op`` is loaded again
       only at the next phase-1 edge. A report or refresh writes in both designs, and a configuration access keeps
       its term.
   * - partition 109 (64 bins)
     - the load condition of ``entry_count`` stuck at 1 for entry 6 of the bin forwarding store (``bin_lists``;
       the free-entry term is ``free_entry[6]`` in the mutated netlist)
     - Equivalent. The count is then loaded in every cycle, but it is read only through ``lookup_hits[6]`` and
       ``write_hits[6]``, which need ``entry_valid[6]``. The store takes at most one update a cycle, in phases 0,
       2 and 3 only, an entry lives six cycles after its last update, and the lowest free entry is taken. The six
       cycles before an update hold at most five updates (phases 2, 3, 0, 2 and 3 before an update in phase 0),
       so an entry is taken with at most five others valid, and entries 6 and 7 are never valid.
   * - top 13
     - ``long_frame`` never reset (``frame_timer``)
     - Caught from commit 341ebc4 by the frame-length check of ``config``, now that "Interface", section "Frames",
       says that the short frame comes first after a core reset. ``signoff run signoff/upstream_shaper.toml --only
       lock,design,bench,mutants --out build/mut_us -j 3`` at that commit drew the same mutant as number 13, and
       ``config`` failed on it ("frame length check: frame 0 at edge 14690 after the core reset, expected 1"). The
       check gave 29 of 30 over all modules, with one more proved equivalent, and 19 of 20 in control logic, with
       mutant 91 set aside (648 seconds). The survivors were 17 and 108. Note that the mutated flop starts at the
       simulator's random value, which was 1 in that run. With 0 the first frames after power-up are those of the
       RTL, and since ``config`` makes no second core reset the mutant would then survive.
   * - top 108 (port 2)
     - ``slot_compute`` stuck at 1 as the load enable of ``slot_written_data`` (``flow_pipeline``)
     - Not reachable by the bench. The word is loaded again at the end of phases 1 to 3, and only the dequeue of
       the same flow in phase 2 reads it, which then gets the report slot's new word as formed in phase 1. The
       slot registers and the capture are unchanged since R3, while ``now`` and ``current_tag`` are one cycle
       later. A later ``now`` changes only the floor of a raised ``tat``, which the dequeue raises again to its own
       ``now - tau``, so its due test and the entry's ``tat`` are the same. ``current_tag`` differs only when a
       frame starts at the end of R3. A report whose count is fresh in frame ``f`` and stale in ``f + 1`` is then
       ignored in the flow table's write and taken by the dequeue, whose entry and verdict carry the reported
       backlog, which is what the unaltered design does when the frame starts one cycle earlier. A write of
       ``tau`` that lands at the end of R3 likewise acts as if it had landed a cycle earlier. The bench knows a
       frame start only as 3 to 5 cycles after its pulse, and R3 and a register write only through crossings and
       the configuration path, so it cannot tell these cycles apart.
   * - partition 1 (128 bins, and 64 bins in the second run), set aside
     - ``phase == 2'd1`` stuck at 1 as the load enable of ``verdict_flow`` (``flow_pipeline``)
     - Set aside by sign-off. By reading also equivalent: ``verdict_flow`` is read only in phase 2 (the grant
       word, the requeue and write-back registers, and the flow table's address, used only with the verdict's
       enable), where both designs hold the value loaded at the end of phase 1.
   * - top 91 (port 0), set aside in the first run
     - ``report_read`` never reset (``bin_lists``)
     - Set aside by sign-off in the first run and a survivor in the second. By reading equivalent, as a lost reset
       of a pipeline stage. It loads
       ``report_clamped``, and its old value reaches ``report_compute``, ``busy`` and the bit clear's exception,
       which needs ``dequeue_valid``, all held by the reset.

The premises were also watched in the twelve sign-off runs with 64 bins, on a copy of the RTL outside the
repository with monitors that count and print, built as ``scripts/long_bench.sh`` builds the bench. No monitor
fired, and every run passed. Each of ports 0, 1 and 3 saw one strobe outside phase 3 for each of the 15 core resets
of the runs, each during a sweep, and port 2 saw none. Forwarding entry 5 was valid in 108 cycles (in
``reset_core`` and ``stop``), and entries 6 and 7 never. The next table's capture was used 16,984 times, never
after a write. ``slot_compute`` was high only in phase 0 and with an operation, the dequeue's merge (42 times) only
in phase 2, and no two in-flight entries held one flow. The monitors are not part of the bench and were not seen to
fail on a bad input. With 128 bins the same monitors gave the same strobe counts, entry 5 valid in 426 cycles,
16,010 uses of the capture and 35 merges, and again none fired.

Surviving mutants of the release draws
--------------------------------------

Sign-off's mutant check on the release (``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 3``
at commit 2c102e3, one level after the other, load average 6 to 13) caught 28 of 30 mutants over all modules and
15 of 20 in control logic at the partition (381 seconds), and 28 of 30 and 18 of 20 at the top (595 seconds). The
partition's draw and survivors are those of be2d648 below, and its mutant 104 is now caught by the bin reads of the
wrapped window ("wrap: port 0 class 2 bin 59 holds 1023 flows once every flow is idle"). At the top the check proved
mutant 24 equivalent and drew another in its place. It left mutant 91 unproved, where the run of be2d648 had
proved it equivalent, so the top's survivors are 12, 16, 91 and 106. At commit 11b5d37 every run with 64 bins ends
with the same count line as at 2c102e3, so these counts stand for it and the check was not run again.

The same check at commit be2d648 (``-j 4``, load average about 15) caught 28 of 30 mutants over all modules and 15
of 20 in control logic at the partition (341 seconds), and 28 of 30 and 18 of 20 at the top (505 seconds). The
whole rebuild's run ("Whole rebuild", commit 6e78705) had caught 27 of 30 and 14 of 20 at the partition, and its
release run, with the stop run's refill check, 28 of 30 and 14 of 20. The partition's mutants 2 and 104 are now
caught by ``stop``, 104 on the wrapped window ("wrap: port 0 class 2 flow 302 in bin 56: 0 quanta, the last seen at
-1000000, expected one within 1000 cycles of 124111", in ``mutants/runs/104.log`` of the check), and with no
mutant every run passed. The partition's seven survivors have the change texts of the rows below under the same
numbers (5, 14, 92, 95, 106, 107 and 108). At the top the check proved mutants 24 and 91 equivalent and drew two
others in their place, and its survivors are 12, 16 and 106 as before, with 110. Each survivor was read in the RTL
and, where the mutated signal was not named, traced in sign-off's mutated netlist; partition 107 rests on an earlier
draw's netlist. All but one change nothing that a port can show, for the reasons below, which are argued and not
proved, and the top's mutant 12 changes only what "Interface" leaves open.

Before the report rule of design review C7, the check stopped before it drew a mutant with ``+test=steady`` in the
run lists, since it needs every run to pass with no mutant, and its runs then left ``steady`` out. The survivors
below keep the numbers of this bench's draw.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Level, number
     - Change
     - Finding
   * - partition 5
     - ``slot_strobe`` stuck at 0 in the wheel count's enable (``shaper_link``)
     - Equivalent. The top strobes a port every four cycles, counted from its own reset, and a withheld strobe
       leaves the phase running, so every strobe after the first comes when ``phase`` is 3 and steps the wheel in
       both designs. Only the first strobe after a core reset can meet another phase, and the mutant then counts
       every wheel one lower. The wheel number only names the four in-flight entries, which are alike and all
       free during the sweep, and is only compared with entry numbers.
   * - partition 14, top 16
     - ``!write`` stuck at 1 at the next table's ``A_REN`` (``sram_next``)
     - Equivalent. The kit's macro then drives written data on its output (write-through). The output of an
       access is captured at the end of the next cycle and used in the cycle after that: the dequeue's read in
       phase 0 is used in phase 2, the configuration read in phase 2 is used in phase 0. The writes of phases 1
       and 3 reach the capture only in the cycles after those uses.
   * - partition 92
     - ``phase == 2'd3`` stuck at 1 as the load enable of ``slot_hits`` (``flow_pipeline``)
     - Equivalent. ``slot_hits`` is read only with ``slot_compute``, which is high only in phase 0 because the
       report slot starts in phase 1, and in phase 0 both designs hold the value loaded at the end of phase 3.
   * - partition 95, partition 106, top 91 (2c102e3)
     - ``dequeue_compute``, ``dequeue_read`` and port 0's ``report_read`` never reset (``flow_pipeline``,
       ``bin_lists``)
     - Equivalent. "Interface", section "Resets", keeps the clocks running for at least four cycles of a reset.
       Each register loads a function of registers of its own domain that are held at their reset values
       (``dequeue_output``; phase 0 and a decision start, which needs ``mask_fresh``; ``report_clamped``), so it
       takes its reset value at the first edge. Before that edge the memory enables are already dropped and every
       other register is held, so its old value reaches nothing.
   * - partition 107
     - the load enable of ``entry_count`` stuck at 1 for entry 6 of the bin forwarding store (``bin_lists``;
       the enable's free-entry term is ``free_entry[6]`` in the mutated netlist)
     - Equivalent. The store takes at most one update a cycle and none in phase 1, and an entry expires six cycles
       after its last update. An entry is allocated with at most five others valid, and the lowest free entry is
       taken, so entries 6 and 7 are never valid and their counts, read only through a hit, are never read.
   * - partition 108
     - the first flop of the grant FIFO's write-side peer synchronizer never reset (``sync_cell``)
     - Equivalent. In a core reset alone the flop follows the framer side's early reset, which is high, so after
       the release the write side sees its peer alive one edge earlier. That signal only gates FIFO writes and the
       decision and bypass credits, and no decision starts during the sweep that follows (about 520 cycles). In a
       framer reset the flop's own reset is not asserted, and at power-up it loads 0.
   * - top 106
     - ``slot_compute`` stuck at 1 as the load enable of ``slot_written_data`` (``flow_pipeline``)
     - Equivalent. The word is then loaded again at the end of phases 1 to 3, but it is read only by a dequeue of
       the same flow in phase 2, which gets the value loaded at the end of phase 1 instead of phase 0. Between
       those edges the new word changes only through ``now``, in the ``tat`` raise, which the dequeue raises again
       to ``now - tau`` and compares with the end of its slot, and through the bypass, which needs an idle flow and
       so never one that is being dequeued. The configuration data is held until the response.
   * - top 12
     - ``long_frame`` never reset (``frame_timer``)
     - Not distinguished by the specification. The first frame after a core reset is 14,687 or 14,688 cycles long
       depending on the frames before it, and "Interface" leaves open which length comes first.
   * - top 110
     - the update condition of entry 7 of port 2's bin forwarding store inverted in the logic of its
       ``entry_age`` (``bin_lists``; ``_16489_[7]`` on the free-entry side in the mutated netlist)
     - Equivalent, as partition 107. Entry 7 is taken only while entries 0 to 6 are valid, which never happens,
       so it is never valid, and its age is read only to expire it.

Partition mutant 2 of the whole rebuild's draw, which loses the bin write's load of the occupancy bit of class 2 bin
8, was a real miss of the walk. The walk can only catch a lost load in a bin whose bit was clear before the write,
and the bins where the walk port's flows collected are set by the collection. ``stop`` therefore reports four more
flows of each class on the chain port with the chain's flows (flows 160 to 175, one quantum each), which the chain's
writes leave out of every list. Once the chain has been granted, which clears the bits of the chain port's collected
bins, the chain port is stopped, the four flows of each class are written as lists into that port's bins with the
indices where the walk port collected, and the port is enabled again. Each of the flows must be granted once, in the
slot that its bin stands for, within 300 cycles of its start. This added 2,090 cycles to ``stop``.

Both checks were run with ``scripts/long_bench.sh +test=stop`` on copies of the RTL outside the repository, each
with one bit of ``load_hot`` forced to 0. With class 2 bin 8 (mutant 2), the run's changed timing left the walk
port's flows collected in bin 9 only, and the walk failed ("port 3 flow 392 (class 2 bin 8): 0 quanta, the last
seen at -1000000, expected one from 73758 to 74058"). With class 2 bin 9, the walk passed and the refill failed
("port 2 refill flow 168 (class 2): 0 quanta"), on all four flows of the class. Both runs gave ``BENCH FAIL``, and
the unaltered RTL passed.

Surviving mutants of the 128-bin derivative
-------------------------------------------

The derivative's mutated netlists differ from the release's, so its draws are compared with the release's by their
change texts and not by their numbers. Each survivor below was read in the RTL and, where the mutated signal was
not named, traced in sign-off's mutated netlist. The counts are those of ``signoff run signoff/NAME_128.toml --only
lock,design,bench,mutants -j 3``, one level after the other:

.. list-table::
   :header-rows: 1

   * - Bench
     - Partition, all modules
     - Partition, control
     - Top, all modules
     - Top, control
   * - be2d648
     - 27 of 30 (594 s)
     - 15 of 20
     - 26 of 30, one more proved equivalent (961 s)
     - 17 of 20
   * - 11b5d37
     - 28 of 30 (437 s)
     - 16 of 20
     - 27 of 30, one more proved equivalent (914 s)
     - 17 of 20

With no mutant every run passed in each check. At be2d648 the partition's check set its mutant 1 aside by rule and
drew another, and at 11b5d37 it set none aside, so be2d648's mutants 16 to 30 are 15 to 29 there and its mutant 15
is 1. The top's draw is the same in both runs.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Level, number
     - Change
     - Finding
   * - partition 4, 14, 93, 95, 108, 109; top 12, 16, 93, 108
     - the changes of release partition 5, 14, 92, 95, 106 and 107 and of release top 12, 16, 91 and 106, by their
       texts; partition 109 enables ``entry_count`` of entry 6 (``free_entry[6]`` in the mutated netlist)
     - As in the release's table (section "Surviving mutants of the release draws"). Argued, not proved.
   * - partition 27 (26 at 11b5d37)
     - bit 1 of the index that class 0's find-first over the whole window takes from bins 96 to 111 stuck at 0
       (``decision_loop``; the node of bins 96 to 127 in the mutated netlist)
     - Real. Its wrapped decision goes to bin ``b - 2`` for a flow alone in bin ``b`` of 98, 99, 102, 103, 106, 107,
       110 or 111. The bench of be2d648 placed class 0's wrapped flow in bin 120 and chose its bin while port 0 was
       stopped. Caught by ``stop`` at 11b5d37 ("wrap: port 0 class 0 bin 104 holds 1023 flows once every flow is
       idle").
   * - partition 107
     - the select of the node of bins 60 to 63 inverted in class 2's find-first over the whole window
       (``decision_loop``; the change text of release partition 104, at another node)
     - Real. A flow alone in bin 60 or 61 is looked for in bin 63, and one in bin 62 or 63 in bin 61. Caught
       by ``stop`` at 11b5d37 ("wrap: port 0 class 2 flow 306 in bin 60: 0 quanta", bin 63 then holding 1023).
   * - top 24
     - bit 1 of the index that port 1's class 2 find-first over the whole window takes from bins 124 to 127
       inverted (the node of bins 120 to 127)
     - Real. Only a flow in bins 124 to 127 below a pointer in bins 125 to 127, with bins 0 to 123 empty, reaches
       it, so the pointer must stay on its bin for about 125 slots. ``stop`` now holds port 1 beside port 0 in the
       first hold, with class 2's flow in bin 124, and runs the framer cases after it. Caught by ``stop`` ("wrap:
       port 1 class 2 bin 126 holds 853 flows once every flow is idle", and flow 302 granted twice).
   * - top 29
     - the term ``high_equal && low_at_or_above`` inverted for bin 92 in the last-bin mask of port 0's class 1,
       which changes bit 93 of ``to_last``
     - Real. Bin 93 turns eligible early while the window ends in bins 80 to 92, and never while an unwrapped
       window ends in bin 93 or later. The fast stepping flows of ``one_bin`` at 341 cycles a quantum stepped two
       bins a grant with 128 bins and left bin 93 of class 1 on port 0 out. Caught by ``one_bin`` at 11b5d37
       ("port 0 flow 402 (class 1, interval 170) not granted for 1344 cycles", and deferred flows 421 and 425 of
       class 1 granted 5,144 and 21,524 cycles early).
   * - top 91
     - bit 6 of the index of port 0's class 2 find-first over the whole window stuck at 0
     - Real. It changes a wrapped decision of class 2 on port 0 only when the bin is 64 or higher. The first hold
       keeps class 2's flow of port 0 in bin 60 for partition mutant 107, so the second hold places it in bin 64.
       Caught by ``stop`` ("wrap: port 0 class 2 bin 0 holds 1023 flows once every flow is idle").
   * - top 100
     - ``candidates[304]`` (class 1 bin 48 of port 2) stuck at 0 in the any-occupied term of the find-first over
       the whole window
     - Real. Class 1 on port 2 is then never ready while bin 48 is its only eligible occupied bin. Caught by
       ``one_bin`` with the bench of be2d648 and at 11b5d37 ("port 2 flow 402 (class 1, interval 341) not granted
       for 1852 cycles"). The bin is read from the mutated netlist. A form of the bench with the fast flows of all
       ports at 170 cycles a quantum missed it, since port 2's bin 48 then fell inside a link hold.

Not checked
-----------

- Exact order of decisions, FIFO order within a bin included. Bins are only approximately sorted, so the bench
  checks eligibility, rates, backlog and totals. Only the chain in ``stop`` checks an order, that of one class's
  bins. Of the orders that "Interface" fixes, it checks grant starts within a frame and the order of
  configuration responses.
- Which candidates were deferred. Defers are seen only as the counters and as later grants, and the defer delay
  only through the deferred flows of ``one_bin``.
- Which of the two frame lengths comes first after a core reset, which "Interface" leaves open.
- The wheel slots and forwarding inside a partition. Meetings are exercised by timing and judged by their outcome.
- Scan, ``test_mode`` and the clock gates' test pins, which other checks cover.
- Grants lost in a reset are allowed up to the depth of the grant FIFO. Reports accepted in the cycles before a
  reset reaches the intake are taken as delivered.
- Every flow of a port in the workload. It uses 64 of the 512 flows per port, 16 of each class, since each flow
  must be configured first and the run has to stay short. The figure does not depend on the number of flows.
- The specification's latency figure itself. The bench's figure rests on the crossings' edge counts given in
  "Interface", which the bench cannot see inside the design.
- Whether a duplicated bin entry is left behind in the flow-ownership cases. They are judged by the flow's
  totals, its state and backlog, and the model's backlog check, not by a walk of the bins.
- An idle of 2\ :sup:`18` cycles, in sign-off. ``stop`` idles one flow with no count for about 185,000
  cycles, and only ``scripts/long_bench.sh`` idles a flow with a count for more than 2\ :sup:`18` cycles.
- The find-first over a wrapped window for flows in other bins than the twelve of ``stop`` (section "Wrapped
  window and long idle"), and on ports 2 and 3. Each class's tree is walked on three paths.
- Every bin of every class on ports 0 to 2 as the only eligible occupied bin of its class. The walk does that on
  port 3 only, and the stepping flows of ``one_bin`` skip the bins of the slots in which the links are held.
- Reports inside the intake FIFO when a port stops. The V24 case of ``stop`` holds its report on the link, and
  nothing checks which reports the FIFO held at the stop.
- Grants that the ONU uses before the end of their frame, and reports that reach cycle R3 before the port's frame
  start (design review V13). The framer model uses every grant at the end of its frame and transfers every report
  24 cycles after a pulse.
- The framer's second limit of "Interface", section "Report wait" (125 us less 128 cycles of ``clk_pon`` after
  frame ``b + 1`` starts, design review M5). The framer's frames are 1,000 cycles long, but for the one that the
  port's own count ends before the relock.
- A relock under load. The relock cases run one flow on each of ports 1 to 3.
- A report dropped by the intake after a core reset. It cannot be told from one that the sweep's count makes the
  port ignore, so ``reset_core`` checks only that nothing is granted, and ``reset_pon`` covers the drop.
- A decision that sends no candidate, in the flow-ownership cases. A report can lower a queued flow's backlog only
  while its count is zero or stale, which needs three frame starts between the flow's grant and its dequeue, and
  the case runs inside the frame that ``idle_refill`` keeps for its stale count. B's bypass is checked beside a
  decision that sends a candidate instead.
- A count that a frame cut short leaves one frame older, which reads as ``f + 1`` and blocks reports for three
  more frames. The model reads tags modulo 512 and would take such a report, so the bench clears the sweep's
  counts in frame 3 and places its other reports where no such count is left, rather than checking the case.
- Reports in the intake FIFO when a stopped port is enabled again. The model keeps the larger backlog for them,
  so a design that applied a dropped report with a higher figure would pass its checks. The exact totals of
  ``stop`` only cover the reports sent after the stop took effect.
- Backlogged flows at the full frame length. ``steady`` shortens frames to 800 cycles, and ``+frame_cycles``
  sets another length, but only 800 was run.
