Model checking of flow ownership
================================

The flow word of ``port_scheduler`` is read and written by the report, configuration, refresh, dequeue,
verdict and bypass paths, and a flow moves between the bins, the in-flight buffer and the idle state. Two Murphi
models check this protocol before the RTL is written. Both are checked with Rumur at the smallest size at which
requests collide, and ``scripts/model.sh`` generates, compiles and runs them (``make model``).

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - Level
     - Size
   * - ``model/flow_messages.m``
     - messages between the intake, the flow table, the bins, the shaper and the configuration target, each
       taken atomically, with an ONU that queues data, reports and uses its grants frame by frame, a core reset
       with its sweep, a relock by a late pulse with the framer's discard, and a prompt port chosen at the start
     - 2 flows, 2 bins, 1 class, ONU queue 0 to 3 quanta on the prompt port and 0 to 2 on the free port, maximum
       grant 2, outstanding count 0 or 1, one report in the intake, lag bound 6 frames
   * - ``model/flow_pipeline.m``
     - cycle by cycle: the flow-table wheel, the in-flight buffer, the waiting report slot with its forwarding,
       the six-cycle dequeue, the report and requeue inserts, the bin forwarding flops and the occupancy bit
     - 2 flows, 1 bin, 1 class, backlog 0 to 2, maximum grant 2, in-flight buffer of 2 entries

The message model starts either as a free port or as a prompt port. A free port may defer any candidate, move any
deadline to a later slot and end a frame at any time after the ONU has used the frame's grants. A prompt port
passes every candidate, has no later deadline and no configuration access, and ends a frame only when every flow
is idle and every ONU has sent a report in it. Each ONU records, by frame of arrival, the quanta that are not yet
granted, so the prompt port checks the delay from a quantum's arrival to its grant.

The report rule reads only whether the outstanding count is zero, so the model bounds the count at 1. A report
carries no frame of its own, and the model keeps its age only to hold it within one frame boundary. A core reset,
on a free port only, loses every message in the port and the report in the intake, keeps the grants that the ONU
has not yet used, and sweeps every flow to idle with backlog 0 and a count of 1 tagged with the frame being built.

A free port may also start a frame of its own ahead of a late pulse. The port's frame count advances and the
counts age, but the ONU and the framer stay in their frame, so the grants formed for the frame before are used one
frame late. A report's age counts the framer's frames, and this frame start needs every report in the intake to be
of the framer's current frame ("Interface", section "Report wait"). The next frame start is the relock pulse. There
the framer discards the grants that it holds for the frames to come, which the ONU has not yet been given, and the
report in the intake is dropped, since the framer transfers a report received before the relock 128 cycles ahead of
the pulse or not at all ("Interface", section "Relock"). The port itself does nothing at the relock. The framer
is taken to use every later grant in the frame that its field names.

In the message model a message that its receiver does not expect is an error: an insert of a flow that is not
queued or already in a bin, a dequeue of a flow that is not queued, and a verdict for a flow that is not in
flight. The pipeline model carries a specification copy of every flow word and of the bin's FIFO, updated
atomically where each access takes effect (a report and a configuration write at the report write-back, a
dequeue at its flow-table read, a verdict at its write-back, an insert when it computes the bin word). The
newest copy in the pipeline (the in-flight entry if the flow has one, else the flow table) must equal it.

Slot table
~~~~~~~~~~

The interface manual leaves the slots of the wheel open. The pipeline model fixes them as below, with phase 0
the report slot read. A read takes two cycles and a write takes its data from flops.

.. list-table::
   :header-rows: 1

   * - Phase
     - Flow table (1 port)
     - Bin table read
     - Bin table write
     - Dequeue stage
   * - 0
     - report, configuration or refresh read
     - dequeue
     - dequeue (cycle 5)
     - bin read (cycle 1)
   * - 1
     - verdict write-back
     - report insert
     - requeue insert
     - head and count captured (cycle 2)
   * - 2
     - dequeue read
     - requeue insert
     -
     - next read, flow-table read (cycle 3)
   * - 3
     - report, configuration or refresh write-back
     -
     - report insert
     - next captured (cycle 4), find-first of the next decision (cycle 0)

An in-flight entry is allocated at the dequeue read and written back in phase 1 three wheels later. A bypass
entry is allocated at the report write-back and written back in the same slot as the decision that would
have owned its shaper slot.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Models
   * - every flow is idle and nowhere, queued in exactly one bin (or one insert or dequeue on its way), or in
       flight in exactly one in-flight entry or candidate
     - invariant
     - both
   * - an idle flow has no backlog
     - invariant
     - both
   * - the ONU never holds more unused grants than queued data, so no quantum is granted twice
     - invariant
     - messages
   * - on a prompt port, every quantum is granted for a frame at most six after the one in which it reached the
       ONU's queue (no quantum is still ungranted when the fifth frame after its arrival ends)
     - error
     - messages
   * - the newest copy of every flow word (state, backlog, outstanding count, configuration, ``tat``) is the
       specified one, so no update is lost or undone
     - invariant
     - pipeline
   * - a configuration read returns the newest copy
     - error
     - both
   * - a dequeue takes the head of its bin's FIFO, and the new head is the next flow in it
     - error
     - pipeline
   * - the bin count equals the number of flows queued in the bin
     - invariant
     - pipeline
   * - at most one write-back per verdict slot, no insert register overrun, no in-flight buffer overflow, no
       bin write before the new head is known
     - error
     - pipeline
   * - from every state every flow can return to idle, and every quantum at the ONU can be granted and used
     - liveness
     - both (ONU in the messages only)
   * - no state without a transition
     - deadlock (``stuck``)
     - both

Rumur checks a liveness property as reachability from every reachable state, so it also covers starvation by a
lost flow. Six ``cover`` statements in the pipeline model require that the run reaches the meetings it is
written for (two flows in one bin, two flows in flight, a report waiting on an in-flight flow, two open
dequeues of one bin, an insert against an open dequeue), and an unreached cover fails the run.

Results
-------

Runs used Rumur 2025.02.02 with the options of ``scripts/model.sh`` (four threads, deadlock as ``stuck``, C
compiled with ``-O2 -mcx16``). The first five rows are the model with the relock, in which the framer discards the
grants that it holds and drops the report received before the pulse, and copies of it made for the comparison (one
thread each, for the shortest trace): with neither action, with the discard alone, with the report drop alone, and
with both but without the framer's limit of 125 us on the report wait. The first row is the run of ``make model`` on
the committed model, which took 186 s in all with ``flow_pipeline`` and the broken copy.

The model with the late pulse and an ONU queue of 0 to 3 on both ports explored 17,210,000 states in 347 s and had
not finished its liveness check when it was stopped, past the five minutes that ``scripts/model.sh`` allows. The
free port's queue was therefore cut to 0 to 2. The prompt port, which checks the lag, keeps 0 to 3, since the lag
failure of the report stamp needed three quanta. The double-grant cases found so far need at most two.

The remaining rows are from the run before the late pulse was added, on the commit that dropped the report stamp,
with an ONU queue of 0 to 3 on both ports. The earlier rules were run from copies made for that comparison, with
the same core reset and the sweep of their own interface manual (count cleared): the merged count of three frames
and the report stamp with one frame's count. A failing run was repeated with one thread for its shortest trace.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``flow_messages``, late pulse with the relock discard and report drop
     - 2,597,827
     - 19,228,098
     - 114 s
     - no error
   * - ``flow_messages``, late pulse, neither discard nor report drop
     - 28,153
     - 160,432
     - 1 s
     - fails, quantum granted twice
   * - ``flow_messages``, late pulse, discard without the report drop
     - 44,378
     - 268,654
     - 2 s
     - fails, quantum granted twice
   * - ``flow_messages``, late pulse, report drop without the discard
     - 27,879
     - 159,464
     - 2 s
     - fails, quantum granted twice
   * - ``flow_messages``, late pulse, discard and report drop, report wait without the 125 us limit
     - 48,838
     - 297,326
     - 2 s
     - fails, quantum granted twice
   * - ``flow_messages`` before the late pulse
     - 5,167,401
     - 48,133,544
     - 254 s
     - no error
   * - ``flow_messages``, lag bound 5 frames (one thread)
     - 3,478,382
     - 34,471,386
     - 254 s
     - fails, quantum ungranted when the fifth frame after its arrival ends
   * - ``flow_messages``, sweep that clears the count (one thread)
     - 6,766
     - 30,789
     - 1 s
     - fails, quantum granted twice after a core reset
   * - ``flow_messages``, report stamp (one thread)
     - 6,780
     - 30,801
     - 1 s
     - fails, quantum granted twice after a core reset
   * - ``flow_messages``, report stamp without the core reset, lag bound 5 frames
     - 9,072,504
     - 71,512,631
     - 131 s
     - fails, quantum ungranted when the fourth frame after its arrival ends
   * - ``flow_messages``, merged count (one thread)
     - 6,794
     - 30,817
     - 0 s
     - fails, quantum granted twice after a core reset
   * - ``flow_pipeline``
     - 1,913,696
     - 4,810,296
     - 37 s
     - no error
   * - ``tests/cases/flow_pipeline_lost_backlog.m``
     - 457
     - 700
     - 0 s
     - fails as required

The ``flow_pipeline`` rows are from an earlier run; that model did not change. The message model takes 179 s
of the five minutes that ``scripts/model.sh`` allows, on a machine shared with layout runs.

The broken copy drops the report's write into the in-flight entry, so the verdict writes back the backlog
read at dequeue. ``scripts/model.sh`` requires it to fail on the newest-copy invariant, and fails itself on any
other outcome, on a missing tool and on a verifier that runs past five minutes.

Findings and decisions
----------------------

Frame window of the outstanding count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rule that clears the outstanding count unless the tag is ``f`` or ``f + 1``, the message model
found a quantum granted twice:

.. code-block:: text

   frame 0  report of flow 1 (1 quantum) bypasses, passes: outstanding 1, tag 1
   frame 1  onu queues a second quantum and reports 2, the report waits in the intake
            onu uses the grant of frame 1: queue 1
   frame 2  the report is taken: tag 1 is stale, outstanding cleared, backlog 2
            a grant of 2 passes against a queue of 1

A report taken in frame ``f`` may have been sent in frame ``f - 1`` and then still count a grant of ``f - 1``.
The intake FIFO holds at most 8 reports at one per four cycles, far less than a frame, so a report crosses at
most one frame boundary. The model therefore keeps the outstanding count when the tag is ``f - 1``, ``f`` or
``f + 1`` and clears it only for ``f + 2`` (modulo 4), and with that rule it finds no error. The section
Reports and backlog of the interface manual must state this window. The cost is that a report can be hidden
for one more frame after a grant. The rule below keeps this window: a count whose tag is ``f - 1``, ``f`` or
``f + 1`` blocks the report.

Count of one frame and the report verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one count merged over the grants of three frames, a report is reduced by grants that the ONU has already
used. On a prompt port with an ONU queue of 0 to 2, the message model showed the delay that this causes:

.. code-block:: text

   frame 0  flow 1 queues a quantum, reports 1 and queues a second (queue 2); the report waits in the intake
   frame 1  the report is taken: backlog 1, bypass, a grant of 1 for frame 2 (count 1, tag 2)
            flow 1 reports 2, and the report waits in the intake
   frame 2  onu uses the grant: queue 1
            the report of 2 is taken: backlog 2 - 1 = 1, the flow is queued
            flow 1 reports 1, taken at once: backlog 1 - 1 = 0, and the dequeue makes the flow idle
   frame 3  flow 1 reports 1: the count (tag 2) is kept, backlog 0
   frame 4  the count is stale and cleared; the report of frame 4 waits in the intake
            the frame ends with the second quantum of frame 0 not granted

A framer stamp of the frame of reception, with a count of one frame that a report subtracted when the tag equalled
the stamp, was tried next. It still subtracted grants that the ONU had used before it built the report, so the lag
grew with the queue, and it numbered the stamp and the tag from two counters that a core reset separates. The
model shows the stamp's lag failure with an ONU queue of 0 to 3 (four threads, so the trace need not be the shortest):

.. code-block:: text

   frame 0  flow 1 queues a quantum, reports 1 (stamp 0) and queues two more (queue 3)
   frame 1  the report is taken: count 0, backlog 1, a grant of 1 for frame 2 (count 1, tag 2)
            flow 1 reports 3 (stamp 1), and the report waits in the intake
   frame 2  onu uses the grant: queue 2; the report of 3 is taken: tag 2 is after stamp 1, ignored
            flow 1 reports 2 (stamp 2), and the report waits in the intake
   frame 3  the report of 2 is taken: tag equals stamp, backlog 2 - 1 = 1, a grant of 1 for frame 4
            flow 1 reports 2 (stamp 3), and the report waits in the intake
   frame 4  onu uses the grant: queue 1; the report of 2 is taken: tag 4 is after stamp 3, ignored
            the frame ends with the third quantum of frame 0 not granted

Each report that is taken subtracts a grant that the ONU has already used, and the next one is ignored, so the flow
is served one quantum every second frame whatever its queue. The stamp was dropped. The count still holds one
frame's grants, and a report is judged by the frame ``f`` current at its verdict alone. It sets the backlog only
when the count is zero or stale (tag ``f - 2``), and it is otherwise ignored. Nothing is subtracted, so the backlog
never counts a grant that the ONU has used.

The lag bound was found by the model. With a bound of 5 frames it fails (one thread):

.. code-block:: text

   frame 0  flow 1 queues a quantum, reports 1 and queues a second (queue 2); the report waits in the intake
   frame 1  the report is taken: count 0, backlog 1, bypass, a grant of 1 for frame 2 (count 1, tag 2)
            flow 1 reports 2, and the report waits in the intake
   frame 2  onu uses the grant: queue 1
            the report of 2 is taken: tag 2 is the current frame, ignored
            flow 1 reports 1, and the report waits in the intake
   frame 3  that report is taken: tag 2 is the frame before, ignored
            flow 1 reports 1, taken at once: ignored
   frame 4  the count is stale and cleared; flow 1 reports 1 late, and the report waits in the intake
            the frame ends with the second quantum of frame 0 not granted

In frame 5 the waiting report sets the backlog to 1, and the quantum is granted for frame 6. A grant for frame
``g`` blocks the reports judged in frames ``g - 1`` to ``g + 1``, and the report of the frame after them can wait
one more frame, so the bound is six frames. With that bound the model finds no error.

Core reset with grants at the framer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sweep that clears the outstanding count lets the first report after a core reset count quanta that are already
granted. All three rules fail in the same way when their sweep clears the count (one thread each):

.. code-block:: text

   frame 0  flow 1 queues a quantum and reports 1; the report bypasses and passes, a grant of 1 for frame 1
            core reset: the sweep makes flow 1 idle with backlog 0 and count 0; the grant is still at the framer
            flow 1 reports 1 again, before its grant is used
            the report is taken: count 0, backlog 1, bypass, and a second grant of 1 passes against a queue of 1

The sweep therefore writes a count of 1 tagged with the frame being built. Every grant formed before the reset is
for that frame or an earlier one, and the flow's reports are ignored until the tag is stale, when every such grant
is reflected. With this sweep the model finds no error.

Relock
~~~~~~

With neither framer action at the relock, the model grants a quantum twice. With the report drop alone, a grant
that the framer holds across the relock is used one frame late:

.. code-block:: text

   frame 0  flow 1 queues a quantum and reports 1; the report bypasses and passes, a grant of 1 for frame 1
   frame 1  the local count starts the frame; the framer is still in its frame 0 and holds the grant
   frame 2  the relock pulse starts the frame; the framer gives the ONU the grant now; flow 1 reports 1
   frame 3  the local count starts the frame ahead of a second late pulse; the report is taken: tag 1 is stale
            a grant of 1 passes while the ONU still holds the first grant against a queue of 1

With the discard alone, a report that waits across the relock crosses one framer frame start but two of the port's:

.. code-block:: text

   frame 0  flow 1 queues a quantum and reports 1; the report bypasses and passes, a grant of 1 for frame 1
   frame 1  flow 1 reports 1, and the report waits in the intake; onu uses the grant: queue 0
   frame 2  the local count starts the frame; the framer is still in its frame 1
   frame 3  the relock pulse starts the frame; the report is taken: tag 1 is stale, backlog 1
            a grant of 1 passes against a queue of 0

The discard alone therefore does not close the case. In the port's numbering the short frame 2 ends at the relock
pulse, so the limits of "Interface", section "Report wait", already require the framer to transfer the report of
frame 1 128 cycles ahead of that pulse or to drop it, and "Interface", section "Relock", states this. With the
discard and the report drop the model finds no error. The port needs no report hold, so a frame that a pulse
shortens, however short, leaves the port's reports alone.

A report can also be stale when it is judged in the short frame itself:

.. code-block:: text

   frame 0  flow 1 queues a quantum and reports 1; the report bypasses and passes, a grant of 1 for frame 1
   frame 1  flow 1 reports 1, and the report waits in the intake; onu uses the grant: queue 0
   frame 2  the pulse starts the frame, and the report still waits
   frame 3  the local count starts the frame ahead of a late pulse; the report is taken: tag 1 is stale
            a grant of 1 passes against a queue of 0

A report of framer frame 1 may wait until frame 2 of the framer ends, and the framer's frame 2 is long by the
short frame. "Interface", section "Report wait", therefore also requires the framer to transfer a report of frame
``b`` no later than 125 us less 128 cycles of ``clk_pon`` after frame ``b + 1`` starts, which is before the local
count can start a frame. The model's frame start ahead of a late pulse needs every report in the intake to be of
the framer's current frame, and with that the model finds no error.

Verdict and waiting report
~~~~~~~~~~~~~~~~~~~~~~~~~~

A report that reads an in-flight flow in phase 0 and writes in phase 3 spans the verdict write-back in
phase 1. Without forwarding from the verdict slot into the waiting report, the pipeline model fails in
12 cycles: a bypassed flow is deferred and made queued by its write-back while a report of it waits, and the
report decides on the buffered state (in flight). The model therefore forwards state, backlog, outstanding count
and ``tat`` from the verdict write-back to a waiting report of the same flow, and the in-flight state from
the dequeue read. A report or configuration write of an in-flight flow writes its own fields to the flow table
and to the in-flight entry, so the verdict subtracts its size from the report's backlog.

Slot of a decision without a candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dequeue whose size is zero or whose deadline is in a later slot sends no candidate but must still write the
flow's state back. When the bypass was allowed into the shaper slot of such a decision, the pipeline model
found two write-backs in one verdict slot (a deferred-deadline dequeue of flow 1 followed by a bypass of flow 0
in the next wheel). The model therefore lets a decision own its shaper slot and its write-back slot whether or
not it sends a candidate, and a bypass needs a wheel in which no decision's flow-table read took place. The
18-cycle bound holds because it is stated for a port with no queued flow.

Bin forwarding
~~~~~~~~~~~~~~

Every bin access takes the newest head, tail and count from the forwarding flops when an access of that bin
is open, and every bin write writes the newest count. Bin writes are bit-masked: a dequeue writes head and
count, and an insert writes tail and count, and the head only when it found the bin empty. An insert that
links behind the old tail forwards its next-pointer write to a dequeue whose next read came first. The
forwarding flops are kept for one cycle after the last open access writes. With two flows no insert reaches a
bin while a dequeue waits for its new head, so the run does not force the bit mask or the extra cycle: both
variants without them pass at this size.

What the models leave out
-------------------------

- More than one class, the weighted rotation, the service pointer and the deadline arithmetic. Eligibility is
  a free choice, and ``tat`` is a count of debits, so the raise to ``now - tau`` is not checked.
- Frame room, the grant FIFO credits and start times. The message model advances frames only after the ONU has
  used the grants of the ending frame.
- A third flow, which a dequeue waiting for its new head needs to meet an insert. Longer FIFOs and the
  in-flight buffer's full five entries are not reached.
- The report intake's depth beyond one request, the clock crossings, a reset of ``clk_pon``, the stop sequence,
  and configuration access to the bin and next tables. The core reset is atomic, and the grants lost in the grant
  FIFO at a reset are kept in the model, which only makes a double grant easier to reach.
- The report that the framer holds on the link across a reset or stop, which the intake drops. The model loses it.
- The group shaper, whose verdict is a free choice of pass or defer, and its forwarding.
- The width of the backlog and of the outstanding count, which the message model bounds at 3 and 1 and the
  pipeline model at 2 and 3. The message model's count of 1 is exact for the rule, which reads only whether the
  count is zero.
- The refresh. The message model clears a count at the frame start at which it goes stale, which a refresh
  within every frame does before any access can read it.
- Reports that cross more than one frame boundary of the framer. The framer must not send one, and the model never
  does.
- A report judged in the frame before its reception, in the cycles between the pulse and the port's frame start.
  The lag bound of seven frames for that case comes from the review by cases ("Design review", row V13), not from
  the model.
- Late grants. The model's framer never uses a grant later than its frame, and at a relock it discards every grant
  that it holds. A framer that drops a late grant is not modelled, since a dropped grant only withholds quanta. A
  framer that keeps its own count after a relock is not modelled either. It breaks the rule ("Interface", section
  "Relock").
- An ONU queue of 3 quanta on the free port, which alone has the late pulse, the core reset and the configuration
  access. The lag on a port with relocks or resets is not checked.
- Aliasing of a count older than stale after a frame cut short by ``pon_frame_sync``, which only blocks reports.
- The lag of a port that defers, rate-limits or fills its frame. Only the prompt port checks the lag.
