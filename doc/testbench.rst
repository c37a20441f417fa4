Testbench
=========

The top-level testbench ``upstream_shaper_tb`` (``tb/upstream_shaper_tb.sv``) places ``upstream_shaper`` once as
``dut`` and drives it only at its ports. It was written from "Interface" and the plan, without the RTL. Four framer
models send reports and take grants, a driver sends configuration packets and checks every response, and a
generator pulses ``pon_frame_sync``. Every grant taken on a framer link is checked at once against the reference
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
     - one flow of each class per port, reported again each time with one quantum more than before, so each report
       leaves an idle flow one quantum to grant; one port at a time, the others idle, each report aimed at one
       residue of its acceptance cycle modulo 28 (the refresh period) until all 28 are hit, which also covers every
       phase of the wheel seven times; then 16 idle reports on port 1 beside a flow that is dequeued without pause;
       then on every port two idle flows at 896 cycles a quantum reported with two quanta, each report aimed so
       that the second deadline (896 cycles after the verdict raised ``tat`` to now) lies 24 cycles before the
       end of a slot on one flow and 64 cycles after the start of a slot on the other
     - every idle report granted within 400 cycles and taken at the first edge after ``grant_valid`` rose, all 28
       residues hit on every port; prints ``FIGURE grant_latency_cycles`` and the worst latency at each residue;
       beside the busy flow, every idle report granted within 300 cycles while the busy flow goes on; each second
       quantum granted inside its deadline's slot, neither before its start nor more than 300 cycles after it, which
       holds the raise, the product and the requeue of a bypass to well under a slot
   * - ``+test=config``
     - configuration only, with random gaps on ``cfg_in`` and ``cfg_out_ready`` low 40% of the time
     - reset values of every register; write and read back of the port registers, flow, bin and next tables of
       every port, the group table and the top registers; reserved bits read as zero; a flow write leaves state,
       backlog, outstanding count and ``tat`` alone; bin and next writes refused while a port runs, and without
       effect; writes to read-only registers refused; status 1 for unknown opcode, target and table, an index
       beyond its table, and packets one word short or long, each followed by a request that must still work
   * - ``+test=reset_core``
     - four ports with 32 flows each at 100 cycles a quantum, ``rst_core_n`` alone for 18 cycles in mid-traffic,
       with a configuration read and a report on each port waiting through the reset
     - ``report_ready`` and ``grant_valid`` low from the sixth cycle of the reset, ``report_ready`` low through the
       sweep, the waiting read taken in the first cycle that ``cfg_in_ready`` is high and answered with sweep done;
       port registers back at reset values, flow and group configuration kept, flows idle and empty; afterwards the
       waiting report and 16 flows reported again are granted exactly, and the 16 flows not reported again get
       nothing
   * - ``+test=reset_pon``
     - four ports with 32 flows each at 100 cycles a quantum, ``rst_pon_n`` alone for 16 cycles in mid-traffic,
       with a report waiting on each port
     - both framer links quiet during the reset, a configuration read answered during it, the waiting report taken
       in the first ready cycle and granted exactly; the queued flows granted afterwards, short by at most ten
       quanta a port (the grant FIFO and its output register); the grant counter within ten of the grants seen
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
       cycles), two backlogged flows of every class on every port at 341 and 1,023 cycles a quantum with maximum
       grant 3, so that their deadlines step through every bin of their class, with every link held for 2,600 cycles
       in each 8,192 (once across the wrap of the bins); beside them, one flow of each class whose group is closed
       at its first pass, so that it is deferred by 32,768 cycles and waits in a bin far ahead while its group
       opens, and a second one, deferred after half the bins, that waits in a bin of the next turn behind the
       service pointer
     - held grants stay on the link unchanged, each flow granted exactly its backlog (so no flow twice), grant
       counters; every grant exactly the smallest of backlog, maximum grant and frame room, frames never overlap;
       outside the holds no stepping flow waits longer than its interval times 3, plus one bin width and 300
       cycles; each deferred flow granted once, in its deadline's slot or within 500 cycles after the deadline,
       and the second ones not before their deadlines
   * - ``+test=meetings``
     - one flow reported three times with an unchanged queue, again before its grants are used, and again once
       the current frame is two past the frame of its grants; a report of zero to a flow in flight at three phases;
       on two ports a busy flow hit by reports and configuration writes at random phases for 1,500 cycles
     - an unchanged report is not granted twice, and counts again once its grants' count is stale; nothing granted
       beyond a zero report once it has landed; the busy flow never waits 400 cycles for a grant while owed at
       least 40 quanta, its final total equals its last report exactly, and its configuration reads back as last
       written
   * - ``+test=stop``
     - ports 0 and 1 under load, port 1 stopped by its enable, with a bin write right behind the stop; ports 2
       and 3 meanwhile run the walk and the chain of the occupancy bitmap (see below), which take the run past a
       whole turn of the bins
     - bin and next writes refused while the port runs; the racing write either refused or accepted only once
       stopped; no report taken and no grant after the stop; the bins of the stopped port hold exactly the flows
       still owed quanta, each list walked through the next table; a list moved to another bin and read back,
       then toured through empty bins whose low and middle three index bits each take every value and left in a
       bin just after the slot of now, every bin it leaves written empty, and three empty bins a few slots ahead
       written empty too; once the slots of those bins have begun with the port running again, it is stopped once
       more and the lists again hold exactly the flows still owed; after it is enabled
       again every owed flow has a grant within two bin widths and 1,000 cycles, every flow gets exactly what it
       is owed, and once the port is stopped at the end every bin of its two classes is empty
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

The walk and the chain in ``stop`` both start the same way. Ports 2 and 3 report flows of one quantum into a group
whose bucket defers every candidate, with a defer delay of 0, so each flow keeps returning to the bin of ``now``.
Both ports are then stopped with every flow in a bin, and the bench reads the bins of the slots since the first
report. Each class's service pointer stays on the first occupied one of them while the port is stopped. The
flows are then placed by bin writes, each bin getting a list of one flow of its own class, and the group is opened.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - Checked
   * - walk, port 3
     - 64 flows of each class, one written to every bin of every class, so that every occupancy bit is loaded
       by a bin write; the port then runs until the last bin's slot has come round
     - no grant before the enable; each flow granted exactly once, in the slot that its bin stands for (the first
       slot of that index from the service pointer on) within 300 cycles of its start, or within 300 cycles of the
       enable when that slot had already begun; a bin write that leaves its bit clear strands its flow for a whole
       turn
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
     - exactly one more quantum granted, since the count of frame ``f - 1`` is kept
   * - ``verdict_meets_waiting_report``
     - the flow's group closed, a report of three that bypasses and is deferred, and a second report of five
       taken 5 to 19 ``clk_pon`` cycles after the first, one offset per port and round, which covers the wheel
       of the verdict's write-back; then the group opened
     - a flow read shows state queued and backlog five, the port counts a defer for each round, each flow
       is then granted exactly five quanta and ends idle with no backlog
   * - ``no_candidate_decision_then_bypass``
     - flow A with one quantum left after its first grant, its next deadline half a slot ahead, lowered to no
       backlog by a report, so its dequeue at the slot start sends no candidate; an idle due flow B reported
       0 to 22 cycles after that slot start, one offset per port and round
     - A granted one quantum in all and B two, both idle with no backlog at the end

Frame syncs in ``meetings`` come every hundred cycles, faster than a refresh visits a flow, so its reports are
placed where the tag rule at the report alone decides whether the outstanding count is kept.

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

The model clears a flow's outstanding count once the current frame may have reached two past the frame of its
latest grant, at a report or at the next grant, since a refresh in the design may have cleared it by then. Its
count is therefore never above the design's, and its backlog never below.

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

The checks of the walk and the chain in ``stop`` were seen to fail on designs from the sign-off's mutation check.
With the bin write's load of the occupancy bit of class 2 bin 8 removed, or with the loaded value of class 3
bin 34 inverted, the walk reported that flow with no grant. With the compare of the upper index bits inverted in
the eligibility of class 0 bin 52, the chain reported the flow of bin 53 granted before that of bin 52. A copy of
the bench that expected one flow more in the collected bins and required the collection before slot 0 gave
``BENCH FAIL`` with both messages, on each port and each class.

Run time
--------

Sign-off runs the ten runs of the table with ``+idle_cycles=1000`` for ``idle_refill``. Run four at a time on a
machine shared with other jobs (load average about 5 on 15 cores), they took 32 seconds together:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Seconds
   * - ``workload``
     - 10,753
     - 1.4
   * - ``latency``
     - 12,518
     - 1.5
   * - ``config``
     - 7,252
     - 0.9
   * - ``reset_core``
     - 8,463
     - 1.3
   * - ``reset_pon``
     - 7,032
     - 1.3
   * - ``defer``
     - 10,521
     - 1.5
   * - ``one_bin``
     - 68,070
     - 8.9
   * - ``meetings``
     - 10,052
     - 0.9
   * - ``stop``
     - 70,843
     - 11.3
   * - ``idle_refill +idle_cycles=1000``
     - 21,820
     - 2.8

At a load average of about 11 the same runs took 37 seconds. ``one_bin`` and ``stop`` are long because a bin's slot
comes round once in 65,536 cycles, so only a run that long reaches every bin of the find-first and the bitmap. The
stale frame of ``idle_refill`` needs one whole frame, so the three flow-ownership cases run beside it on ports 1 to
3 rather than in a run of their own. Ports that wait for their totals settle once, after the last of them, rather
than one after another.

``scripts/long_bench.sh`` builds the same bench from the files of the top's design description, the kit's SRAM
models and the kit's clock gate, in ``build/long_bench/``, and runs ``+test=idle_refill +idle_cycles=300000``
(other plusargs on its command line replace these). It fails unless the last line of the run, before the
simulator's own report, is ``BENCH PASS``. CI runs it as a step of its own. The full idle checks that a flow
idle for more than 2\ :sup:`18` cycles gets its full burst again, so its ``tat`` was kept within the compare
window and its count cleared.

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
- ``tat`` wrap after a long idle, in sign-off. Only ``scripts/long_bench.sh`` idles long enough.
