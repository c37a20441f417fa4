Pipelines
=========

This section gives the partition's slot wheel, its pipelines cycle by cycle, and the outcome of every meeting of
two accesses on one bin or flow, as the RTL of ``port_scheduler`` builds them. ``BINS_PER_CLASS`` changes none of
it.

The wheel
---------

Every pipeline of the partition is locked to a four-cycle wheel. The wheel phase is counted in ``shaper_link``. If
``slot_strobe`` is high at the port in cycle ``s``, cycle ``s + 1`` is phase 0, and the candidate register that is
loaded at the end of phase 0 drives ``shaper_req_*`` in cycle ``s + 2``. The verdict arrives at the port in phase 1
of the next wheel and is used in phase 2, after its input register. A wheel whose strobe is withheld keeps its
phase count but has no shaper slot.

A memory access is listed under the phase in which the macro sees it. Its address, data, mask and enable registers
are loaded at the end of the phase before, and read data are captured at the end of the phase after, in registers
with no logic in front.

.. list-table:: Slot tables
   :header-rows: 1

   * - Phase
     - Flow table
     - Bin table, port A (read)
     - Bin table, port B (write)
     - Next table
   * - 0
     - dequeue read
     - requeue insert read
     - requeue insert write
     - dequeue read
   * - 1
     - report slot write-back
     - dequeue read
     - report insert write
     - report insert write
   * - 2
     - report slot read
     - report insert read
     - configuration write
     - configuration read or write
   * - 3
     - verdict write-back
     - configuration read
     - dequeue write
     - requeue insert write

The report slot carries a report, a refresh or a configuration access to the flow table. While the sweep that
follows a core reset runs, the flow table and port B of the bin table take one write in every cycle and nothing
else runs.

Dequeue
-------

A decision starts in phase 0 when the port is enabled and its sweep is done, an eligible bin is occupied, a grant
FIFO credit is free and the frame being built has room. Decisions start every four cycles, and each one runs as
below, counted from its phase 0 (D0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Step
   * - D0
     - 0
     - find-first from each class's service pointer over the occupied eligible bins, weighted class choice, chosen
       bin registered into port A's address, service pointers moved
   * - D1
     - 1
     - bin read
   * - D2
     - 2
     - bin word captured
   * - D3
     - 3
     - newest word taken from the forwarding store or the capture, head registered as the next-table and
       flow-table address, count compared with one and the occupancy bit cleared, new count stored with the head
       marked pending
   * - D4
     - 0
     - next-pointer read and flow word read
   * - D5
     - 1
     - next pointer and flow word captured
   * - D6
     - 2
     - pending head resolved, bin write registered with the newest word, flow word merged, candidate decided and
       its size committed, in-flight entry filled
   * - D7
     - 3
     - bin write
   * - D8
     - 0
     - candidate register loaded, if the wheel has its strobe
   * - D14
     - 2
     - verdict (see below)

A dequeue takes eight cycles from find-first to candidate register because it makes two memory reads in series,
each of two cycles with its data registered at the macro: the bin word gives the head, and only the head can
address the next-table and flow-table reads. The candidate is then ready in D6, and the register that drives the
port is loaded in the wheel's next phase 0, where the port's shaper slot begins. Four cycles of the eight overlap
the next decision, so the loop still starts one decision every wheel.

The next decision's find-first in D4 sees the bit cleared in D3. Its bin read in D5 meets the write of D7, so it
takes head and count from the forwarding store, where the head was resolved in D6.

The eligibility masks that the find-first uses are formed in the two cycles before it. In phase 2 each class's
window is registered from its service pointer, which moved at the end of phase 0, and from the slot that ``now``
will have in phase 0: the first bin, the last bin and whether the window wraps past the end of the bins. In phase 3
the masks are registered from the window. A find-first whose masks were not formed in phases 2 and 3 of its own
wheel, because the strobe moved the phase, starts nothing and moves no pointer. A service pointer moves to the slot
of the chosen bin, whose high bits step by one when the find-first wrapped past the end of the bins.

Occupancy bits are set in the cycle after the clamp of their insert, from its registered bin, and cleared in D3. A
set and a clear of one bit in the same cycle leave it set, since the set belongs to an insert that follows the
dequeue.

In D6 the candidate size is the smaller of the flow's backlog and the registered size limit, which is the
smaller of the maximum grant and the frame's uncommitted room. A flow whose ``tat`` is after the end of the slot of
``now`` plus ``tau``, or whose size is zero, gets no candidate. Its entry then waits for its verdict cycle like any
other and is requeued there, so every decision has exactly one write-back.

A candidate whose size equals the size limit while the limit equals the uncommitted room leaves no room, and the
decision started four cycles after it has its dequeue (D3) in the next cycle. That dequeue, and any dequeue while
``frame_room`` is clear, is skipped: the bin lists leave the bin, its occupancy bit and the next table as they
were, no entry is allocated, the grant former returns the decision's FIFO credit, and the decision loop restores
the class rotation to its state before that start. A decision skipped this way has no write-back. The test may
name a candidate whose room a defer in the same cycle has just enlarged, which skips a decision that could have
had room but takes no flow's place.

Report slot
-----------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Step
   * - R0
     - 1
     - operation chosen (a due refresh, else configuration and report in turn), a report popped from the intake
       FIFO, flow-table address registered
   * - R1
     - 2
     - flow-table read
   * - R2
     - 3
     - word captured, flow compared with the in-flight entries and the verdict write register, newest forwarded
       copy registered
   * - R3
     - 0
     - newest word formed from the capture and the forwarded copy, ``tat`` raised, stale outstanding count
       cleared, backlog rule, new state, bypass decided, candidate register loaded on a bypass, write registered
   * - R4
     - 1
     - write-back of the newest word (configuration fields only for a configuration write)

In R3 the three compares of the backlog rule run side by side against the outstanding count: reported backlog
above it, and the outstanding count above the reported backlog less the size limit, which gives the bypass size
without a second subtraction in series.

A report that makes an idle flow queued, and does not bypass, asks for an insert at the end of R3. The insert runs
R4 clamp (bin chosen against the class's service pointer, port A address registered), R5 occupancy bit set and bin
read, R6 capture, R7 newest word and new tail and count, R8 bin and next writes.

A refresh falls due once every 7 wheels (28 cycles) and visits the flows in turn. A due refresh gives way once to
a report that is waiting in the intake FIFO and then takes the next wheel's slot ahead of everything, so a lone
report never waits for a refresh and every flow is still visited within 14,340 cycles, less than one frame.

Verdict and requeue
-------------------

The in-flight entry of the previous wheel's slot is copied into the verdict registers in phase 1, since no entry
changes between phase 1 and phase 2, and in phase 2 the verdict meets it. A pass counts only when
a candidate was sent, ``shaper_rsp_valid`` and ``shaper_rsp_pass`` are high, and the grant FIFO's core side sees its
framer side out of reset. A pass writes the grant word into the grant FIFO in the same cycle, with its start at the
frame's allocation pointer (zero in the cycle of a frame start). The write-back is registered for phase 3, the
entry is freed and the FIFO credit returned at the end of phase 3, and the committed size is returned in phase 2.

A flow that keeps a backlog is requeued. Its request is held to phase 3, where the deadline is formed
(``tat - tau``, or ``now + defer_delay`` if later on a defer), and is offered to the bins for the next wheel. It is
clamped in that wheel's phase 2, and its occupancy bit and port A's address are registered in phase 3. The requeue
insert then reads in phase 0, computes in phase 2, writes the next table in phase 3 and the bin table in phase 0.

Idle-flow bypass
----------------

In R3 a report bypasses the bins when it makes an idle flow queued, the flow's ``tat`` is at most ``now + tau``,
the port runs, this wheel has its strobe, no decision was started two wheels earlier (that decision owns this
slot), two FIFO credits are free and the frame has room. The counts below start at the report's pop from the
intake FIFO.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - report popped in phase 1, flow-table address registered
   * - 1
     - flow-table read
   * - 2
     - flow word captured
   * - 3
     - bypass decided, candidate register loaded
   * - 4
     - candidate on ``shaper_req_*``
   * - 8
     - verdict on ``shaper_rsp_*``
   * - 9
     - verdict registered, start allocated, grant written into the grant FIFO

While a bypass may start, the report slot's word is loaded into the in-flight entry of the wheel, which is free
because only the decision that owns the slot could hold it, and the entry becomes valid only if the bypass starts.
This keeps the bypass decision off the entry's clock gate and data selects.

The grant enters the grant FIFO nine cycles after the report leaves the intake FIFO. A report waits in the intake
FIFO for phase 1, up to three cycles, and one wheel more when a configuration access takes the slot or a refresh
that has already given way once takes it. From the report's acceptance on the framer link to ``grant_valid`` the
path adds both crossings, in all 14 to 17 core cycles on an otherwise idle port.

Forwarding
----------

The bin lists keep a forwarding store of eight entries, one per bin with an open access. An entry holds the newest
head, tail and count of its bin and a flag for a head that waits for a dequeue's next pointer. It is updated by
every insert and dequeue and lives six cycles after its last update, which covers the longest distance from an
update to the write that lands it. Each access takes the store's entry for its bin in place of the SRAM word. A
bin write carries the newest word of its bin. A write made while the head is pending leaves the head bits alone
through the bit mask, since the dequeue's own later write carries the head.

The flow pipeline forwards in three places. The report slot takes a flow in flight from its in-flight entry, and a
flow written back by the verdict in the cycle before from the verdict write register. Both compares are made in
R2 and the newest copy is registered there. The dequeue merges the
report slot's write of the same wheel into the word that it read. The verdict reads only the in-flight entry, which
the report slot updates.

.. list-table:: Meetings
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two dequeues of one bin in consecutive wheels
     - the second takes the head that the first resolved, never the same flow
   * - insert after a dequeue of one bin
     - the insert sees the decremented count; into an emptied bin it sets head, tail and count to its flow, and the
       dequeue's bit clear is skipped when a report insert to that bin is already clamped
   * - dequeue after an insert of one bin
     - the dequeue sees the insert's tail and count
   * - two inserts of one bin
     - the second links itself behind the first through the next table
   * - report and dequeue of one flow in one wheel
     - the report's fields are merged into the dequeued word, and the candidate size uses the report's backlog
   * - report and flow in flight
     - the report writes its backlog and outstanding count to the entry and the newest word to the flow table;
       the verdict subtracts its size from that backlog and overwrites the table
   * - report read in the wheel of the flow's verdict
     - the report takes the verdict's fields from the write register, including the state that the verdict set
   * - configuration write and flow in flight
     - the configuration fields are written to the flow table and to the entry; the verdict writes only the other
       fields
   * - configuration read
     - returns the entry for a flow in flight, the verdict's fields for a flow just written back, else the word
   * - bypass and decision
     - a bypass takes only a slot that no decision owns
   * - candidate and withheld strobe
     - the candidate is not sent and its entry is handled as no candidate at its verdict cycle

Stopping
--------

Clearing the enable bit stops report pops, decisions and bypasses at once, and the intake's ``report_ready`` falls
after a ``clk_core`` register and its synchronizer. Decisions in flight finish. A pass is granted, and a flow with
backlog left is queued again. The stopped status bit is set once no report operation, dequeue, insert, in-flight
entry or forwarding entry is left and every credit is returned. Bin and next writes are refused until then. Reports
that are still in the intake FIFO when the port is enabled again are dropped, and so is the first report taken
after ``report_ready`` rises when ``report_valid`` was high in the ``clk_pon`` cycle before, because such a report
can be older than one frame boundary. The refresh and the frame count keep running while the port is stopped, so a
count that goes stale during a stop is cleared as it would be in a running port.
