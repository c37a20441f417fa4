Interface
=========

This manual gives what is seen at the ports and registers of ``upstream_shaper`` and of its partition
``port_scheduler``. It is complete enough to write a testbench from. Times are in cycles of ``clk_core``
unless a clock is named. Bit ranges are little-endian, and reserved bits read as zero and are ignored on write.

Top level ports
---------------

Every data port is sampled or driven by a register of its clock. The framer ports of port ``n`` (0 to 3) are on
the south edge inside the span of partition ``u_port<n>``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 117.5 MHz (8.51 ns)
   * - ``clk_pon``
     - in
     - 1
     -
     - framer clock, 155.52 MHz (6.43 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_pon_n``
     - in
     - 1
     - async
     - framer-side reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - high in modes ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in[4:0]``
     - in
     - 5
     - both
     - chains 0 to 3 on ``clk_core``, chain 4 on ``clk_pon``
   * - ``scan_out[4:0]``
     - out
     - 5
     - both
     - chain outputs
   * - ``cfg_in_valid``, ``cfg_in_data[31:0]``, ``cfg_in_last``
     - in
     - 34
     - ``clk_core``
     - configuration request words
   * - ``cfg_in_ready``
     - out
     - 1
     - ``clk_core``
     - request word accepted when valid and ready are high
   * - ``cfg_out_valid``, ``cfg_out_data[31:0]``, ``cfg_out_last``
     - out
     - 34
     - ``clk_core``
     - configuration response words
   * - ``cfg_out_ready``
     - in
     - 1
     - ``clk_core``
     - response word taken when valid and ready are high
   * - ``pon<n>_report_valid``, ``pon<n>_report_data[31:0]``
     - in
     - 33
     - ``clk_pon``
     - ONU buffer report from the framer of port ``n``
   * - ``pon<n>_report_ready``
     - out
     - 1
     - ``clk_pon``
     - report accepted when valid and ready are high
   * - ``pon<n>_grant_valid``, ``pon<n>_grant_data[39:0]``
     - out
     - 41
     - ``clk_pon``
     - grant to the framer of port ``n``
   * - ``pon<n>_grant_ready``
     - in
     - 1
     - ``clk_pon``
     - grant taken when valid and ready are high
   * - ``pon_frame_sync``
     - in
     - 1
     - ``clk_pon``
     - one-cycle pulse at the start of each 125 us upstream frame

Both links are valid/ready links. A word is transferred in every cycle of the link's clock in which valid and
ready are both high. Valid must not depend on ready, and a source holds its word until it is taken. A ready output
is low while the logic behind it is in reset, and during the sweep that follows a core reset.

Each link crosses its 8-entry FIFO in a fixed number of edges, which the latency figure counts from and to. A
report taken at a ``clk_pon`` edge leaves the intake FIFO (is offered to the core logic) from the second
``clk_core`` edge after that edge. A grant written into the grant FIFO at a ``clk_core`` edge raises
``grant_valid`` at the third ``clk_pon`` edge after that edge, when the link is idle.

Partition ports
---------------

``port_scheduler`` keeps the top's framer port names without the ``pon<n>_`` prefix (``report_*`` and ``grant_*``,
south edge). Its other ports are on the north edge and face the top's port link. Every one of them is driven
from a register and sampled by a register on each side, so no combinational path crosses the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``clk_pon``, ``rst_core_n``, ``rst_pon_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top; the resets come straight from the top's ports
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - 5 each
     - chains 0 to 3 on ``clk_core``, chain 4 on ``clk_pon``; outputs tied low in the RTL
   * - ``report_valid``, ``report_data[31:0]``, ``report_ready``
     - in, in, out
     - 34
     - report link, ``clk_pon``
   * - ``grant_valid``, ``grant_data[39:0]``, ``grant_ready``
     - out, out, in
     - 42
     - grant link, ``clk_pon``
   * - ``cfg_req_valid``
     - in
     - 1
     - one-cycle request strobe; at most one request is outstanding
   * - ``cfg_req_write``, ``cfg_req_table[1:0]``, ``cfg_req_index[8:0]``, ``cfg_req_data[63:0]``
     - in
     - 76
     - request, valid with ``cfg_req_valid``
   * - ``cfg_rsp_valid``, ``cfg_rsp_status[1:0]``, ``cfg_rsp_data[63:0]``
     - out
     - 67
     - one-cycle response strobe, status as in the response header, read data
   * - ``slot_strobe``
     - in
     - 1
     - high for one cycle in every four; marks the port's shaper slot
   * - ``shaper_req_valid``, ``shaper_req_flow[8:0]``, ``shaper_req_group[7:0]``, ``shaper_req_size[10:0]``
     - out
     - 29
     - candidate grant, high for one cycle at most
   * - ``shaper_rsp_valid``, ``shaper_rsp_pass``
     - in
     - 2
     - verdict for the candidate sent four cycles earlier
   * - ``time_frame_start``, ``time_frame_number[8:0]``
     - in
     - 10
     - one-cycle pulse at each frame start, and the number of the frame now current

Port link timing
~~~~~~~~~~~~~~~~

If ``slot_strobe`` is high at the partition's port in cycle ``s``, a candidate may be driven on
``shaper_req_*`` in cycle ``s + 2`` and in no other cycle of that wheel. The verdict for a candidate driven in cycle
``c`` is on ``shaper_rsp_*`` in cycle ``c + 4``, always. The top drives the strobe of port ``n`` in the cycles where
its rotation count equals ``n``, so the four ports' candidates reach the group shaper in consecutive cycles.

A configuration request for the group table is served by the top alone, in one shaper cycle taken from the rotation.
The top withholds one port's ``slot_strobe`` for one wheel to free that cycle, so the access never waits for an idle
slot under full load.
A request to a port is answered by ``cfg_rsp_valid`` after a variable number of cycles, and the top sends the next
request to that port only after the response.

Report and grant words
----------------------

One quantum is 16 bytes. A frame holds 1,215 quanta, numbered 0 to 1,214.

.. list-table:: Report word (``pon<n>_report_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - flow
     - flow index, 0 to 511
   * - 19:9
     - backlog
     - quanta waiting at the ONU for this flow, 0 to 2,047
   * - 31:20
     - reserved
     -

.. list-table:: Grant word (``pon<n>_grant_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - flow
     - flow index
   * - 19:9
     - start
     - first quantum of the grant in its frame, 0 to 1,214
   * - 30:20
     - size
     - quanta granted, 1 to 1,215
   * - 39:31
     - frame
     - the port's number, modulo 512, of the frame that the grant belongs to (section "Frames")

Grants of one frame never overlap, and start plus size never exceeds 1,215. Within a frame, grants leave a port in
order of increasing start.

Flow scheduling
---------------

Each port keeps 512 flows. A flow has a class (0 to 3), a service group (0 to 255), a rate interval and a bucket.
A flow is idle (nothing to grant), queued (waiting in a bin) or in flight (dequeued, waiting for the shaper's
verdict).

Time
~~~~

Each level keeps ``now``, a free-running count of ``clk_core`` cycles that starts at zero when the core reset ends
and is never realigned. Bucket times are kept modulo 2\ :sup:`18` (flows) and 2\ :sup:`20` (groups) and are
compared as signed differences. ``pon_frame_sync`` realigns only the frame phase.

Frames
~~~~~~

The frame timer counts frames of 14,687 and 14,688 cycles alternately, switching the length at every frame start,
whether the count or a pulse makes it. With no pulse after a core reset, the count starts at the third ``clk_core``
edge after ``rst_core_n`` is released, and the frame number steps to 1 at the 14,690th edge after the release (a
short frame of 14,687 cycles) and to 2 another 14,688 cycles later. A ``pon_frame_sync`` pulse, after its
synchronizer, starts a new frame at once, three to five cycles after the pulse. A pulse that arrives in the first 16
cycles of a frame only moves that frame's start, so the drift of the local count against the framer never starts a
frame twice or skips a frame number. A pulse while ``rst_pon_n`` is asserted is ignored, and the count runs on. Each
port builds the frame after the one that is current: while frame ``f`` is current (on the line), grants are formed
for frame ``f + 1``. At each frame start the frame being built advances by one and its allocation pointer returns to
zero.

Every frame number in this manual is the port's frame count. Upstream frame ``b``, in which the ONU sends and the
framer receives, is the one that begins at the pulse that starts the port's frame ``b`` 3 to 5 cycles later. A
report "received in frame ``b``" reached the framer in upstream frame ``b``, and the ONU "sends in frame ``g``" in
upstream frame ``g``. While the pulses arrive within 16 cycles of the local count, each frame of the port matches
one upstream frame. The frame count restarts at zero when the core reset ends and is not changed
by a reset of ``clk_pon`` alone, so after a core reset the frame field of the grants no longer follows the numbers
sent before it.

Relock
~~~~~~

A ``pon_frame_sync`` pulse that arrives more than 16 cycles after a frame start that the local count made is a
relock. It starts a second frame, so the frame that the local count started is short and the port has one frame
more than the framer. A frame that a pulse starts is never a relock, however short the frame before it. The port
takes no action of its own at a relock, and it needs three things of the framer there:

- The framer discards every grant that it holds and has not yet placed in a frame. A grant formed before the
  relock would otherwise be used one frame later than its frame field, after its flow's count has gone stale, and
  a report built before that use could then be granted again.
- From the relock on, the framer numbers its frames by the grants' frame field, so that every later grant is used
  in the frame that its field names (section "Grant delivery"). A framer that kept its own count would use every
  later grant one frame late, and the flow could then be granted twice in every frame.
- In the port's numbering the short frame ends at the relock pulse, and the limits of section "Report wait" apply
  with the short frame as frame ``b + 1``. A report received before the relock is therefore transferred at least
  128 cycles of ``clk_pon`` before the relock pulse, or dropped. The port's count advances twice across the relock
  and the framer's once, so a report that waited across it could find the tag of a grant that the ONU used after
  the report was built stale.

A discarded grant stays in its flow's count, so the flow's reports are ignored until the count goes stale, and its
quanta are then granted again from the next report. A dropped report costs lag only. A relock therefore never
grants twice.

Flow bucket
~~~~~~~~~~~

The bucket is kept as a theoretical arrival time ``tat`` (a GCRA, in the plan's terms the bucket's last-update
time and its tokens in one field). With the port's burst tolerance ``tau`` and the flow's interval ``I``
(cycles per quantum, 0 for no rate limit):

- the flow's deadline is ``d = tat - tau``, and the flow is eligible when ``d <= now``;
- a grant of ``s`` quanta sets ``tat = max(tat, now - tau) + I * s``, where the product saturates at 64,512;
- every access (report, dequeue, verdict, refresh) first raises ``tat`` to at least ``now - tau``.

A configuration read or write is not an access. It leaves ``tat``, the count and the tag as they are.

A refresh takes the report slot of each port once every 28 cycles and visits the flows in turn. When a report is
waiting, the report takes that slot and the refresh takes the next wheel's slot, even when a report waits then too.
A refresh therefore gives way once at most, a report waits behind a refresh for at most one wheel, and every flow
is visited at least once in 512 x 28 + 4 = 14,340 cycles, less than a frame of nominal length. The refresh and the
frame count keep running while a port is stopped. This keeps every flow's ``tat``
within the signed compare window and clears a stale frame tag before it can alias, however long the flow is idle.
The saturation of the product keeps ``tat - now`` below 2\ :sup:`17` even for a flow served early in its slot with
``tau`` at 65,535.

Reports and backlog
~~~~~~~~~~~~~~~~~~~

The flow word holds the backlog (quanta still to grant), the outstanding count and its frame tag. The count holds
the quanta granted for one frame only, and the tag holds that frame's number modulo 4. A grant for frame ``g``
adds its size to the count when the tag is ``g``. Otherwise it replaces the count with its size and sets the tag to
``g``. The frame ``g`` of a grant is the one in its grant word, the frame being built when the verdict passes it,
even when its decision started in the frame before. A flow is granted at most 1,215 quanta in a frame, so the count
never saturates.

The ONU sends the data of a grant for frame ``g`` in frame ``g``. A report that the framer receives in frame ``b``
therefore reflects as used every grant of frames ``b - 1`` and earlier, some, all or none of the grants of frame
``b``, and none of frame ``b + 1``. The scheduler judges a report by the frame ``f`` that is current when the report
slot forms the flow's new word (cycle R3 in "Pipelines", section "Report slot"). A report that waits across at most
one frame boundary was received in ``f - 1`` or ``f``. A report received in the first cycles after a pulse can
also reach cycle R3 before the port's own frame start, 3 to 5 cycles after the pulse, and is then judged in the
frame before the one in which it was received (``f + 1``). In every case the report reflects every grant of frames
``f - 2`` and earlier, and possibly none of frames ``f - 1``, ``f`` and ``f + 1``:

.. list-table::
   :header-rows: 1

   * - Outstanding count in cycle R3
     - Effect of the report
   * - 0, whatever the tag
     - the backlog becomes the reported quanta
   * - above 0, tag ``f - 2`` (modulo 4, stale)
     - the count is cleared, and the backlog becomes the reported quanta
   * - above 0, tag ``f - 1``, ``f`` or ``f + 1``
     - ignored, and the backlog and count are kept

A report never has the count subtracted from it. A report that sets the backlog is taken only when the word holds
no grant that the report may leave out, so the backlog never exceeds the ONU's queue less its unused grants, and an
ignored report keeps a backlog that already met this bound. When the flow is in flight, the verdict that follows
subtracts its size from the backlog that the report wrote (section "Where requests meet"). That grant was formed
after the report was received, so the report counted its quanta as waiting, and the subtraction keeps the bound. A
flow is therefore never granted the same quantum twice, and a report that repeats an unchanged queue is ignored or
replaces the backlog with the same figure.

Every access (refresh included) clears a stale count, whose tag is ``f - 2`` modulo 4. Older counts cannot be told
from a fresh one modulo 4. A flow is refreshed once within 14,340 cycles, so in frames of full length every stale
count is cleared in the frame in which it goes stale. A frame cut short by ``pon_frame_sync`` can leave a count one
frame older, whose tag then reads as ``f + 1``. It blocks the flow's reports until it reads as stale three frames
later, which costs lag but never grants twice, since every grant that it counts is long used.

Report wait
~~~~~~~~~~~

The rule holds only if no report crosses more than one frame boundary between its reception by the framer and
cycle R3. The port takes at most 52 cycles of ``clk_core`` from a transfer on the report link to cycle R3 (the
crossing, eight FIFO entries at one per wheel, one wheel given to a configuration access and one to a refresh that
has given way), and its frame starts after the framer's ``pon_frame_sync``. The framer must therefore transfer a
report that it received in frame ``b`` at least 128 cycles of ``clk_pon`` before frame ``b + 1`` ends, and no later
than 125 us less 128 cycles of ``clk_pon`` after frame ``b + 1`` starts, and drop a report that it cannot transfer
by then. The second limit keeps the report ahead of a frame start that the local count makes before a late pulse
(section "Relock"). A report that is already on the link (``report_valid`` high) is held until it is taken,
as every valid/ready source must hold its word.

``report_ready`` is held low across a reset of either clock, the sweep and a stop, so such a word can wait any
number of frames. To keep the bound, the intake drops the first report that it takes after ``report_ready`` rises at
the end of a reset, the sweep or a stop, but only when ``report_valid`` was high in the last ``clk_pon`` cycle
before ``report_ready`` rose. A report whose valid rises with or after ready is taken normally. A port that is
enabled again also drops the reports that its intake FIFO held while it was stopped. A dropped report costs lag
only.

An ignored report is not kept. The lag bounds below therefore require the ONU to report in every frame in which its
queue holds data. An ONU that reports only when its queue changes can leave quanta ungranted for as long as it
sends no report.

Grant delivery
~~~~~~~~~~~~~~

A grant for frame ``g`` is formed while frame ``g - 1`` is current. The rule requires that the ONU uses it in frame
``g`` or never, and a relock discards the grants that could be used later (section "Relock"). A grant written into
the grant FIFO in the last cycles of frame ``g - 1``, or held there by ``grant_ready`` low across the frame start,
reaches the framer after its frame ``g`` has begun, since the port's frame starts 3 to 5 cycles after the pulse. The
framer must drop a grant that reaches it after the start of the frame that its frame field names, and must not place
it in a later frame. A dropped grant stays in its flow's count, so the flow's reports are ignored until the count
goes stale and its quanta are then granted again. This costs lag only. A late grant used one frame late could be
granted twice.

Resets and the count
~~~~~~~~~~~~~~~~~~~~

A reset of ``clk_core`` alone can leave grants at the framer and in the ONU that have not yet been used, and the
ONU's next reports can still include their quanta. The sweep after the reset therefore writes every flow with
backlog 0, an outstanding count of 1 and the tag of the frame being built when the sweep writes the flow
(``f + 1``). Every grant formed before the reset is for that frame or an earlier one.
The flow's reports are ignored while the tag reads as ``f - 1``, ``f`` or ``f + 1``, and the first report that can
set the backlog is judged in the frame two after the tag, when every such grant is reflected. This holds for a
reset at any point, and however long it lasts, because the port's frame count restarts with the reset and then
advances with each frame start. Each flow's first grant after a core reset is formed in the third frame after the
sweep. The frame field of the grants restarts with the count, and the framer takes its frame numbers from them again
(section "Grant delivery"), as after a relock.

A reset of ``clk_pon`` alone loses the reports and grants in the crossing FIFOs, and the frame count runs on. A lost
grant stays in its flow's count. The flow's reports are then ignored until the count goes stale, and the quanta are
granted again from the first report after that. This costs lag and never grants twice.

Lag and queue depth
~~~~~~~~~~~~~~~~~~~

A grant for frame ``g`` blocks the flow's reports judged in frames ``g - 1`` to ``g + 1``. The bound below holds
for a flow whose reports reach the port in every frame, on a port that grants each backlog within the frame in
which the report sets it (no defer, rate limit or full frame), with no relock and no reset. Such a flow is
granted every quantum for a frame at most six after the one in which the quantum entered the ONU's queue, or seven
when a report is judged before the port's frame start (section "Reports and backlog"). A quantum therefore waits at
the ONU for at most eight frames, counting the frame of its arrival, and the queue of such a flow holds at most its
demand of eight frames. A backlogged flow that reports every frame is granted its demand at its mean rate, in
bursts of up to three frames of demand every third frame. The bound does not cover the frames after a relock or a
core reset, in which reports are dropped or ignored for up to three frames.

A flow that is granted in every frame (rate-limited, deferred, or split by the room of the frame) ignores all its
reports until its backlog is granted. New demand waits behind the old backlog, and the lag above does not apply
to it. The flow is still never granted a quantum twice. A rate-limited flow is granted nothing in the two frames
after each grant, so its bucket must hold the rate of those frames: it reaches its rate only when ``tau`` is at
least two frames (29,375 cycles). With a smaller ``tau`` its queue grows without bound at a demand equal to its
rate.

Bins and decisions
~~~~~~~~~~~~~~~~~~

Each class has ``BINS_PER_CLASS`` bins (128, or 64), each a linked FIFO of flows. A bin covers a slot of
``2^S`` cycles of deadline, with ``S`` = 9 for 128 bins and 10 for 64, so the bins of a class span 65,536 cycles.
Each class keeps a service pointer, the slot from which its bins are searched. A flow is inserted at the tail of
the bin of its deadline, clamped to the window of the class: never before the service pointer and never more than
``BINS_PER_CLASS - 1`` slots after it. A bin is eligible when its slot is not after the slot of ``now``. The pointer
moves to the first eligible occupied bin, or to the slot of ``now`` when there is none. A pointer held on a bin that
no decision takes from, however long, moves one turn further, keeping its bin, once it lags ``now`` by two turns
less a slot, so every bin of its class stays eligible and the pointer lags ``now`` by less than two turns.

A decision starts every four cycles when the port is enabled, at least one bin is eligible, the grant FIFO has a
free entry after every candidate in flight, and the frame being built has at least one uncommitted quantum. It
chooses a class by weighted rotation among the classes that have an eligible bin (class ``c`` is served up to
``weight[c]`` decisions in a row while it has one), takes the first eligible occupied bin from the class's service
pointer, and dequeues the flow at the head of that bin. After a core reset the rotation starts at class 0. A class's
decisions in a row are counted, modulo 16, from the last time another class was chosen, so a class whose bins
empty and fill again continues its run. Flows in one bin leave in the order they entered.

When the dequeued flow's word is read, its grant size is the smallest of its backlog, the port's maximum grant
and the uncommitted room in the frame being built, and that size is committed. If the size is zero, or the flow's
deadline is still in a later slot than ``now``, no candidate is sent: the flow is inserted again at its
deadline, or made idle when its backlog is zero.

A decision takes no flow when the candidate read just before its dequeue has committed the last uncommitted
quantum. Its bin is left as it was, its FIFO credit is returned, and it is not counted in the weighted rotation,
so the class that it chose is chosen again. A candidate that holds the room until the group shaper defers it
therefore costs no other flow its place, and a group whose bucket is spent does not stop the port from granting
other groups' flows while the frame has room.

Shaper verdict
~~~~~~~~~~~~~~

Each candidate (flow, group, size) passes through the group shaper, which answers pass or defer. On pass, the
grant is given the next start in the frame being built, the backlog falls by the size (saturated at zero), the
bucket is debited, and the flow is queued at its new deadline if backlog remains, else made idle. On defer,
the committed room and FIFO credit are returned, and the flow is queued at ``max(d, now + defer_delay)``. A pass
that arrives while the grant FIFO's core side sees its ``clk_pon`` side in reset, through a synchronizer, is handled
as a defer and is counted in the port's
defers register. The top counts it as a candidate and not as a defer.

Idle-flow bypass
~~~~~~~~~~~~~~~~

A report that makes an idle flow queued, with its deadline already due, goes straight to the shaper (bypassing
the bins) when the port's next shaper slot is not owned by a decision in flight and the grant FIFO and frame
credits allow. Otherwise the flow is inserted into its bin. On an otherwise idle port with no configuration
access pending, the grant of an idle flow whose count is 0 or stale enters the grant FIFO
at most 18 cycles after the report leaves the intake FIFO. A report of an idle flow whose count is tagged ``f - 1``
to ``f + 1`` is ignored, so such a flow is granted nothing from it.

Group shaper
~~~~~~~~~~~~

Each of the 256 groups has a bucket of the same kind in 1/16-cycle units. A candidate passes when
``tat - tau <= now``, with ``tat`` rounded down to whole cycles, and a pass sets ``tat = max(tat, now) + I * s``,
with the increase saturated at 2\ :sup:`18` cycles. A group with interval 0 always passes and is not debited, and
a pass leaves its ``tat`` as it is. Candidates are served in a fixed rotation of one port per cycle, and a later
candidate of the same group sees the earlier one's debit. Every cycle in which the group memories' second port has
no write-back refreshes one group, in turn, through that port. A deferred candidate writes nothing back, and at
most 4,860 passes fit in a frame, so at least 9,827 cycles of every frame refresh groups whatever the load. A
refresh whose group has an operation in the shaper pipeline is skipped and taken again on the next turn.

Configuration
-------------

Requests arrive on ``cfg_in`` as packets of 32-bit words, the last one marked by ``cfg_in_last``. Each request gets
exactly one response packet on ``cfg_out``, in request order.

.. list-table:: Request header (first word)
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31:28
     - opcode
     - 1 write, 2 read
   * - 27:24
     - target
     - 0 to 3 port ``n``, 4 top
   * - 23:20
     - table
     - see the tables below
   * - 19:16
     - reserved
     -
   * - 15:0
     - index
     - entry or register number

A write is three words: the header, data bits 31:0 and data bits 63:32. A read is the header alone.

.. list-table:: Response header (first word)
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31:28
     - opcode
     - as requested
   * - 27:24
     - target
     - as requested
   * - 23:20
     - table
     - as requested
   * - 19:18
     - status
     - 0 done, 1 bad request, 2 refused
   * - 17:16
     - reserved
     -
   * - 15:0
     - index
     - as requested

A read that is done returns three words (header, data 31:0, data 63:32). Every other response is the header
alone. Status 1 is given for an unknown opcode, target or table, an index beyond the table, and a packet of the
wrong length (the rest of such a packet, up to its last word, is dropped). Status 2 is given for a write to the
bin or next table of a port that is not stopped, and for a write to a read-only register. Status 1 takes
precedence over status 2.

Port tables (target 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Content
   * - 0
     - 512
     - flow word; a write changes only the configuration fields, a read returns the whole word
   * - 1
     - ``4 * BINS_PER_CLASS``
     - bin word, entry ``class * BINS_PER_CLASS + bin``; written only while the port is stopped
   * - 2
     - 512
     - next word; written only while the port is stopped
   * - 3
     - 8
     - port registers

.. list-table:: Flow word
   :header-rows: 1

   * - Bits
     - Field
     - Writer
   * - 1:0
     - state (0 idle, 1 queued, 2 in flight)
     - dequeue, verdict, report
   * - 3:2
     - class
     - configuration
   * - 11:4
     - service group
     - configuration
   * - 21:12
     - interval, cycles per quantum (0 no limit)
     - configuration
   * - 32:22
     - backlog, quanta
     - report, verdict
   * - 43:33
     - outstanding, quanta granted for the frame of the tag
     - report, verdict, refresh, sweep
   * - 45:44
     - frame tag, modulo 4
     - verdict, sweep
   * - 63:46
     - ``tat``, cycles modulo 2\ :sup:`18`
     - every access

.. list-table:: Bin word and next word
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - bin
     - 8:0
     - head flow
   * - bin
     - 17:9
     - tail flow
   * - bin
     - 27:18
     - count of flows, 0 to 512
   * - next
     - 8:0
     - next flow in the same bin

A bin write while stopped also sets the bin's occupancy bit to whether its count is non-zero. The bin stands for
the slot, at or after its class's service pointer, whose low bits are its number, so its flows can wait up to 65,536
cycles after the port is enabled.

.. list-table:: Port registers (table 3)
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Access
   * - 0
     - control
     - 0 enable
     - 0
     - read/write
   * - 1
     - status
     - 0 stopped, 1 sweep done
     -
     - read-only
   * - 2
     - class weights
     - 3:0, 7:4, 11:8, 15:12 for classes 0 to 3 (0 counts as 1)
     - 1, 1, 1, 1
     - read/write
   * - 3
     - burst tolerance ``tau``
     - 15:0, cycles
     - 0
     - read/write
   * - 4
     - maximum grant
     - 10:0, quanta (0 counts as 1)
     - 1,215
     - read/write
   * - 5
     - defer delay
     - 15:0, cycles
     - 512
     - read/write
   * - 6
     - grants sent, counted when a grant is written into the grant FIFO
     - 31:0
     - 0
     - read-only
   * - 7
     - defers
     - 31:0
     - 0
     - read-only

Top tables (target 4)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Content
   * - 0
     - 256
     - group bucket
   * - 1
     - 4
     - top registers

.. list-table:: Group bucket
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``tat``, 1/16 cycles modulo 2\ :sup:`24`
   * - 39:24
     - ``tau``, cycles
   * - 55:40
     - interval, 1/16 cycles per quantum (0 no limit)
   * - 63:56
     - reserved

.. list-table:: Top registers (table 1)
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Access
   * - 0
     - status
     - 0 sweep done
     - 0, set when the top's sweep ends
     - read-only
   * - 1
     - frame
     - 8:0 current frame number
     - 0
     - read-only
   * - 2
     - candidates
     - 31:0 candidates seen by the shaper
     - 0
     - read-only
   * - 3
     - defers
     - 31:0 candidates deferred by the shaper
     - 0
     - read-only

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - insert and dequeue on one bin
     - both take effect; an insert into an empty bin that is being emptied leaves the new flow as the only entry
   * - two dequeues of one bin
     - the second takes the head that the first left, never the same flow
   * - report and dequeue on one flow
     - the report's backlog is kept, and the dequeue's candidate size uses whichever backlog the word held when read
   * - report and verdict on one flow
     - the verdict subtracts its size from the report's backlog, saturated at zero, and decides the requeue on it
   * - configuration and live traffic on a flow
     - a write changes only the configuration fields, which the next access uses; a read returns the newest copy
   * - configuration and live traffic on a bin or next entry
     - a write is refused (status 2) until the port is stopped; a read is done, and while the port runs it may miss
       the newest update
   * - configuration and live traffic on a group
     - the access takes one shaper cycle and is ordered with the candidates around it; a later candidate sees the write
   * - candidates of one group in the shaper
     - served in arrival order, each seeing the debits of those before it
   * - stopped port
     - ``report_ready`` low and no decision starts; decisions in flight finish, a pass is granted, and a flow with
       backlog left is queued again; the refresh and the frame count run on; status bit stopped is set once nothing
       is in flight
   * - reports and the post-reset sweep
     - ``report_ready`` and ``cfg_in_ready`` stay low until every sweep has ended

Resets
------

Each reset port is sampled by a two-flop synchronizer in each level and in each clock domain that uses it. The
internal reset is asserted and released on an edge of its own clock, so the clocks must run while a reset is held
(at least four cycles of each clock). SRAM enables are dropped one cycle before the logic is cleared. In
``test_mode`` the synchronizers are bypassed.

A reset of ``clk_core`` alone (``rst_core_n``) clears the occupancy bitmap, the in-flight buffer, the wheels, the
time base, the configuration decoder and both sides of every crossing FIFO. Reports and grants in the FIFOs are
lost. SRAM contents are kept. After release each port sweeps its 512 flows and bins, making every flow idle with no
backlog, an outstanding count of 1 that blocks its reports until the third frame start after the sweep (section
"Resets and the count") and ``tat`` equal to ``now``, and every bin empty. The configuration fields are kept.
The top sweeps its 256 groups, setting ``tat`` to ``now`` and keeping ``tau`` and the interval. Port registers
return to their reset values, so every port comes out of a core reset disabled. ``cfg_in_ready`` and every
``report_ready`` stay low until the sweeps end (about 520 cycles).

A reset of ``clk_pon`` alone (``rst_pon_n``) clears both sides of every crossing FIFO, so reports and grants in
them are lost. No decision starts while either side of a port's grant FIFO is in reset, and a pass that arrives
then is handled as a defer. The flow and group state are kept, so flows that were queued are granted after the
reset ends.
