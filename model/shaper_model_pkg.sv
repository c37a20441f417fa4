package shaper_model_pkg;

  localparam int PORTS = 4;
  localparam int FLOWS = 512;
  localparam int GROUPS = 256;
  localparam int CLASSES = 4;
  localparam int FRAME_QUANTA = 1215;
  localparam int FRAME_NUMBERS = 512;
  localparam int FRAME_CYCLES = 14687;
  localparam int LONG_FRAME_CYCLES = 14688;
  localparam int BACKLOG_MAX = 2047;
  localparam int FLOW_INCREASE_MAX = 64512;
  localparam longint GROUP_INCREASE_MAX = 64'd1 << 22;

  // configuration request fields
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int TARGET_TOP = 4;
  localparam int TABLE_FLOW = 0;
  localparam int TABLE_BIN = 1;
  localparam int TABLE_NEXT = 2;
  localparam int TABLE_PORT = 3;
  localparam int TABLE_GROUP = 0;
  localparam int TABLE_TOP = 1;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_BAD = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_ANY = -1;

  // port and top registers
  localparam int REG_CONTROL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_WEIGHTS = 2;
  localparam int REG_TAU = 3;
  localparam int REG_MAX_GRANT = 4;
  localparam int REG_DEFER_DELAY = 5;
  localparam int REG_GRANTS = 6;
  localparam int REG_DEFERS = 7;
  localparam int TOP_STATUS = 0;
  localparam int TOP_FRAME = 1;
  localparam int TOP_CANDIDATES = 2;
  localparam int TOP_DEFERS = 3;

  // allowances in core cycles for events the bench cannot see; each one only widens a check,
  // so a generous value costs sensitivity, never a false failure
  localparam int LINK_LATENCY = 24;
  localparam int DEQUEUE_LEAD = 16;
  localparam int REPORT_LAG = 40;
  localparam int FRAME_SLACK = 8;
  localparam int SYNC_DELAY = 4;
  localparam int GROUP_SLACK = 16;
  localparam int SYNC_WINDOW = 16;
  localparam int RESET_EDGES = 3;
  localparam int READ_SAMPLE_EDGES = 1;

  function automatic logic [31:0] report_word(int flow, int backlog);
    logic [31:0] word;
    word = '0;
    word[8:0] = flow[8:0];
    word[19:9] = backlog[10:0];
    return word;
  endfunction

  function automatic logic [63:0] flow_config_word(int class_index, int group, int interval);
    logic [63:0] word;
    word = '0;
    word[3:2] = class_index[1:0];
    word[11:4] = group[7:0];
    word[21:12] = interval[9:0];
    return word;
  endfunction

  function automatic logic [63:0] group_word(longint tat16, int tau, int interval16);
    logic [63:0] word;
    word = '0;
    word[23:0] = tat16[23:0];
    word[39:24] = tau[15:0];
    word[55:40] = interval16[15:0];
    return word;
  endfunction

  function automatic logic [63:0] bin_word(int head, int tail, int count);
    logic [63:0] word;
    word = '0;
    word[8:0] = head[8:0];
    word[17:9] = tail[8:0];
    word[27:18] = count[9:0];
    return word;
  endfunction

  function automatic logic [31:0] request_header(int opcode, int target, int tbl, int index);
    logic [31:0] word;
    word = '0;
    word[31:28] = opcode[3:0];
    word[27:24] = target[3:0];
    word[23:20] = tbl[3:0];
    word[15:0] = index[15:0];
    return word;
  endfunction

  function automatic longint signed_wrap(longint value, int bits);
    longint span;
    longint result;
    span = longint'(1) << bits;
    result = value % span;
    if (result < 0)
      result += span;
    if (result >= span / 2)
      result -= span;
    return result;
  endfunction

  function automatic int frame_add(int frame, int step);
    return ((frame + step) % FRAME_NUMBERS + FRAME_NUMBERS) % FRAME_NUMBERS;
  endfunction

  // frame starts as the bench expects them, in bench core cycles
  class frame_clock;
    longint starts[$];
    int first_number;
    longint next_timer;
    bit calibrated;

    function new();
      restart(0);
    endfunction

    function void restart(longint t);
      starts.delete();
      starts.push_back(t);
      first_number = 0;
      next_timer = t + FRAME_CYCLES;
      calibrated = 0;
    endfunction

    function void advance(longint t);
      while (next_timer <= t) begin
        starts.push_back(next_timer);
        next_timer += FRAME_CYCLES;
      end
    endfunction

    // a pulse in the first cycles of a frame only moves that frame's start
    function void sync(longint t);
      longint start;
      start = t + SYNC_DELAY;
      advance(start);
      if (start - starts[$] < SYNC_WINDOW)
        starts[$] = start;
      else
        starts.push_back(start);
      next_timer = start + FRAME_CYCLES;
    endfunction

    function int index_at(longint t);
      int index;
      index = -1;
      foreach (starts[i])
        if (starts[i] <= t)
          index = i;
      if (next_timer <= t)
        index += 1;
      return index;
    endfunction

    function int number_at(longint t);
      return frame_add(first_number, index_at(t));
    endfunction

    function bit near_start(longint t1, longint t2);
      return index_at(t1 - FRAME_SLACK) != index_at(t2 + FRAME_SLACK);
    endfunction

    function void range(longint t1, longint t2, output int low, output int count);
      int first;
      first = index_at(t1 - FRAME_SLACK);
      low = frame_add(first_number, first);
      count = index_at(t2 + FRAME_SLACK) - first + 1;
    endfunction

    function bit calibrate(longint t1, longint t2, int number);
      if (near_start(t1, t2))
        return 0;
      first_number = frame_add(number, -index_at(t1));
      calibrated = 1;
      return 1;
    endfunction
  endclass

  class flow_state;
    int class_index;
    int group;
    int interval;
    int interval_low;
    longint config_time;
    longint tat;
    int backlog;
    int outstanding;
    int tag;
    int hold_index;
    int kept;
    longint history_time[$];
    int history_backlog[$];
    int quanta;
    int grants;
    longint last_report_time;
    longint last_grant_time;

    function new();
      class_index = 0;
      group = 0;
      interval = 0;
      interval_low = 0;
      config_time = -1000000;
      clear(0);
    endfunction

    function void clear(longint t);
      tat = t;
      backlog = 0;
      outstanding = 0;
      tag = -1;
      hold_index = -1;
      kept = 0;
      history_time.delete();
      history_backlog.delete();
      last_report_time = -1000000;
      last_grant_time = -1000000;
    endfunction
  endclass

  class group_state;
    int tau;
    int interval16;
    longint tat16;
    longint forbid_from;
    longint forbid_until;
    int grants;
    longint last_grant_time;

    function new();
      tau = 0;
      interval16 = 0;
      tat16 = 0;
      forbid_from = 0;
      forbid_until = 0;
      grants = 0;
      last_grant_time = -1000000;
    endfunction
  endclass

  class shaper_model;
    flow_state flows[PORTS][FLOWS];
    group_state groups[GROUPS];
    frame_clock clock;
    int tau[PORTS];
    int max_grant[PORTS];
    int bin_shift;
    longint origin;

    bit drop_next[PORTS];
    int frame_current[PORTS];
    int frame_next[PORTS];
    bit frame_loose[PORTS];
    int frame_loose_count[PORTS];

    int checks;
    int errors;
    int error_limit;

    function new();
      foreach (flows[p, f])
        flows[p][f] = new();
      foreach (groups[g])
        groups[g] = new();
      clock = new();
      bin_shift = 9;
      checks = 0;
      errors = 0;
      error_limit = 40;
      core_reset(0);
    endfunction

    function void fail(longint t, string message);
      errors++;
      if (errors <= error_limit)
        $display("CHECK FAIL cycle %0d: %s", t, message);
      else if (errors == error_limit + 1)
        $display("CHECK FAIL further failures not printed");
    endfunction

    function void check(bit condition, longint t, string message);
      checks++;
      if (!condition)
        fail(t, message);
    endfunction

    // core reset released at bench cycle t: the sweep makes every flow idle and
    // sets every bucket to now, and port registers return to their reset values
    function void core_reset(longint t);
      origin = t;
      foreach (flows[p, f])
        flows[p][f].clear(t);
      foreach (groups[g]) begin
        groups[g].tat16 = t * 16;
        groups[g].forbid_until = 0;
      end
      foreach (tau[p]) begin
        tau[p] = 0;
        max_grant[p] = FRAME_QUANTA;
        frame_current[p] = -1;
        frame_next[p] = 0;
        frame_loose[p] = 0;
        frame_loose_count[p] = 0;
        drop_next[p] = 0;
      end
      clock.restart(t);

      // the sweep tags each count with frame 1, the one being built, so reports set the backlog from frame 3
      foreach (flows[p, f])
        flows[p][f].hold_index = clock.index_at(t) + 3;
    endfunction

    // report_ready rose at the end of a reset, the sweep or a stop: the intake drops the next report
    function void ready_restored(int port);
      drop_next[port] = 1;
    endfunction

    // a port enabled again drops the reports left in its intake, so any report taken since the stop
    // began may have left the backlog as it was
    function void restarted(int port, longint stop_time);
      foreach (flows[port][f])
        if (flows[port][f].last_report_time >= stop_time - REPORT_LAG && flows[port][f].kept > flows[port][f].backlog)
          flows[port][f].backlog = flows[port][f].kept;
    endfunction

    // grants in the crossing FIFOs may be lost, so gaps in a frame are allowed
    // until the frames in flight have passed
    function void grant_loss(int port);
      frame_loose[port] = 1;
      frame_loose_count[port] = 0;
    endfunction

    function void configure_flow(int port, int flow, int class_index, int group, int interval, longint t);
      flow_state state;
      state = flows[port][flow];
      state.interval_low = (interval < state.interval) ? interval : state.interval;
      state.class_index = class_index;
      state.group = group;
      state.interval = interval;
      state.config_time = t;
    endfunction

    function void configure_group(int group, longint tat16, int tau_cycles, int interval16);
      groups[group].tat16 = tat16;
      groups[group].tau = tau_cycles;
      groups[group].interval16 = interval16;
    endfunction

    // a report sets the backlog when the count is zero or its tag is two or more frames before the
    // current one, and is otherwise ignored. the current frame is known only within a window, so the
    // model keeps the largest backlog of every reading
    function void report(int port, int flow, int reported, longint t);
      flow_state state;
      int low;
      int count;
      int first;
      int frame;
      int behind;
      int value;
      int best;
      bit used;
      state = flows[port][flow];
      if (drop_next[port]) begin
        drop_next[port] = 0;
        return;
      end
      state.history_time.push_back(t);
      state.history_backlog.push_back(state.backlog);
      while (state.history_time.size() > 8) begin
        void'(state.history_time.pop_front());
        void'(state.history_backlog.pop_front());
      end

      clock.range(t, t + REPORT_LAG, low, count);
      first = clock.index_at(t - FRAME_SLACK);
      best = 0;
      used = 0;
      for (int i = 0; i < count; i++) begin
        frame = frame_add(low, i);
        behind = (state.tag < 0) ? 2 : frame_add(frame, -state.tag);
        if (first + i >= state.hold_index
            && (state.outstanding == 0 || (behind >= 2 && behind < FRAME_NUMBERS / 2))) begin
          value = reported;
          used = 1;
        end else begin
          value = state.backlog;
        end
        if (value > best)
          best = value;
      end

      state.kept = state.backlog;
      state.backlog = best;
      if (used) begin
        state.outstanding = 0;
        state.tag = -1;
      end
      state.last_report_time = t;
    endfunction

    // a grant taken on port's link at cycle seen, decided no earlier than decided
    function void grant(int port, logic [39:0] word, longint seen, longint decided);
      int flow;
      int start;
      int size;
      int frame;
      int allowed;
      int interval;
      int limit;
      longint deadline;
      longint increase;
      flow_state state;
      group_state group;
      string where;

      flow = word[8:0];
      start = word[19:9];
      size = word[30:20];
      frame = word[39:31];
      state = flows[port][flow];
      where = $sformatf("port %0d flow %0d start %0d size %0d frame %0d", port, flow, start, size, frame);

      // size
      limit = (max_grant[port] == 0) ? 1 : max_grant[port];
      check(size >= 1 && size <= limit, seen,
            $sformatf("%s: size outside 1 to the maximum grant %0d", where, limit));

      // a grant counted before the last report's verdict, but seen after it, made the design ignore
      // that report and keep the backlog it had
      if (decided <= state.last_report_time + REPORT_LAG && state.kept > state.backlog)
        state.backlog = state.kept;

      // backlog
      allowed = state.backlog;
      foreach (state.history_time[i])
        if (state.history_time[i] > decided - DEQUEUE_LEAD - REPORT_LAG && state.history_backlog[i] > allowed)
          allowed = state.history_backlog[i];
      check(size <= allowed, seen,
            $sformatf("%s: more than the backlog allows (backlog at most %0d)", where, allowed));
      state.backlog -= size;
      if (state.backlog < 0)
        state.backlog = 0;
      state.kept -= size;
      if (state.kept < 0)
        state.kept = 0;
      if (state.tag == frame)
        state.outstanding += size;
      else
        state.outstanding = size;
      if (state.outstanding > BACKLOG_MAX)
        state.outstanding = BACKLOG_MAX;
      state.tag = frame;

      // flow rate
      interval = (seen - state.config_time < 256) ? state.interval_low : state.interval;
      deadline = state.tat - tau[port];
      check(deadline <= seen + (longint'(1) << bin_shift), seen,
            $sformatf("%s: granted %0d cycles before its deadline (interval %0d, tau %0d)",
                      where, deadline - seen, interval, tau[port]));
      if (state.tat < decided - tau[port])
        state.tat = decided - tau[port];
      increase = longint'(interval) * size;
      if (increase > FLOW_INCREASE_MAX)
        increase = FLOW_INCREASE_MAX;
      state.tat += increase;
      state.quanta += size;
      state.grants++;
      state.last_grant_time = seen;

      // group rate
      group = groups[state.group];
      if (seen - state.config_time >= 256 && group.interval16 != 0) begin
        check(group.tat16 / 16 - group.tau <= seen + GROUP_SLACK, seen,
              $sformatf("%s: group %0d passed %0d cycles early (interval %0d/16, tau %0d)",
                        where, state.group, group.tat16 / 16 - group.tau - seen, group.interval16, group.tau));
        if (group.tat16 < (decided - 8) * 16)
          group.tat16 = (decided - 8) * 16;
        increase = longint'(group.interval16) * size;
        if (increase > GROUP_INCREASE_MAX)
          increase = GROUP_INCREASE_MAX;
        group.tat16 += increase;
      end
      check(!(decided >= group.forbid_from && seen < group.forbid_until), seen,
            $sformatf("%s: group %0d passed while its written bucket holds it until cycle %0d",
                      where, state.group, group.forbid_until));
      group.grants++;
      group.last_grant_time = seen;

      // frame allocation
      check(start + size <= FRAME_QUANTA, seen, $sformatf("%s: ends beyond quantum 1,214", where));
      if (frame != frame_current[port]) begin
        int step;
        step = frame_add(frame, -frame_current[port]);
        check(frame_current[port] < 0 || (step >= 1 && step <= 64), seen,
              $sformatf("%s: frame number moved from %0d", where, frame_current[port]));
        if (frame_loose[port]) begin
          frame_loose_count[port]++;
          if (frame_loose_count[port] >= 2)
            frame_loose[port] = 0;
        end
        check(frame_loose[port] || start == 0, seen, $sformatf("%s: first grant of a frame not at 0", where));
        frame_current[port] = frame;
      end else begin
        check(start >= frame_next[port], seen,
              $sformatf("%s: overlaps the grant before it, which ended at %0d", where, frame_next[port]));
        check(frame_loose[port] || start == frame_next[port], seen,
              $sformatf("%s: leaves a gap after the grant ending at %0d", where, frame_next[port]));
      end
      frame_next[port] = start + size;

      // frame number
      if (clock.calibrated) begin
        int low;
        int count;
        clock.range(decided - DEQUEUE_LEAD, seen, low, count);
        check(frame_add(frame, -frame_add(low, 1)) < count, seen,
              $sformatf("%s: frame number not the one after the current frame (%0d to %0d)",
                        where, low, frame_add(low, count - 1)));
      end
    endfunction
  endclass

  // framer and ONU of one port, for the flows that a run hands to them
  localparam longint FRAMER_NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int FRAMER_LAG = 6;
  localparam int FRAMER_RELAXED_LAG = 10;
  localparam int FRAMER_REPORT_DELAY = 24;
  localparam int FRAMER_REPORT_MARGIN = 97;
  localparam int FRAMER_FRAMES = 64;

  // The ONU receives quanta, builds a report of its whole queue at the end of every frame, before it uses
  // that frame's grants, and uses each grant at the end of the frame that it is placed in. Every report
  // therefore counts the grants of its own frame as queued, the worst case that "Interface" allows. The
  // framer transfers each report 24 cycles into the next frame, holds each grant until the frame that its
  // field names, and performs the duties of "Interface", sections "Report wait", "Grant delivery" and
  // "Relock", each of which a run can leave out. Frames are counted here by the framer's pulses.
  class framer_model;
    shaper_model model;
    int port;
    bit report_wait;
    bit grant_delivery;
    bit relock_grants;
    bit relock_reports;

    bit active;
    int frame;
    bit numbered;
    int pulse;
    int relock_pulse;
    int relaxed_until;
    longint next_pulse;
    bit next_relock;

    int flows [$];
    bit member [FLOWS];
    int queue [FLOWS];
    int unused [FLOWS];
    int arrived [FLOWS];
    int placed [FLOWS];
    int arrived_in [FLOWS][FRAMER_FRAMES];
    int report_delay [FLOWS];
    bit twice_failed [FLOWS];
    bit lag_failed [FLOWS];
    int fields [FLOWS][$];
    int late_grants [FLOWS];
    int dropped_grants [FLOWS];
    int discarded_grants [FLOWS];
    int dropped_reports [FLOWS];

    int held_flow [$];
    int held_size [$];
    int held_target [$];
    int placed_flow [$];
    int placed_size [$];

    logic [31:0] pending_word [$];
    int pending_received [$];
    int pending_frame [$];
    longint pending_time [$];

    function new(shaper_model handle, int index);
      model = handle;
      port = index;
      report_wait = 1;
      grant_delivery = 1;
      relock_grants = 1;
      relock_reports = 1;
      active = 0;
      foreach (member[f])
        member[f] = 0;
    endfunction

    // current is the port's number of the frame in progress
    function void start(int current);
      active = 1;
      frame = current;
      numbered = 1;
      pulse = 0;
      relock_pulse = -FRAMER_FRAMES;
      relaxed_until = 0;
      next_pulse = FRAMER_NEVER;
      next_relock = 0;
    endfunction

    function void add_flow(int flow);
      flows.push_back(flow);
      member[flow] = 1;
      queue[flow] = 0;
      unused[flow] = 0;
      arrived[flow] = 0;
      placed[flow] = 0;
      report_delay[flow] = 0;
      twice_failed[flow] = 0;
      lag_failed[flow] = 0;
      late_grants[flow] = 0;
      dropped_grants[flow] = 0;
      discarded_grants[flow] = 0;
      dropped_reports[flow] = 0;
      fields[flow].delete();
      for (int k = 0; k < FRAMER_FRAMES; k++)
        arrived_in[flow][k] = 0;
    endfunction

    function void arrive(int flow, int quanta);
      queue[flow] += quanta;
      arrived[flow] += quanta;
      if (pulse < FRAMER_FRAMES)
        arrived_in[flow][pulse] += quanta;
    endfunction

    // a report received in frame received may still go on the link at cycle t
    function bit expired(int received, longint t);
      bit late;
      late = 0;
      if (relock_reports && (received < relock_pulse || (next_relock && next_pulse - t < FRAMER_REPORT_MARGIN)))
        late = 1;
      if (report_wait && (pulse >= received + 2 || (pulse == received + 1 && next_pulse - t < FRAMER_REPORT_MARGIN)))
        late = 1;
      return late;
    endfunction

    function void drop_report(logic [31:0] word);
      if (member[word[8:0]])
        dropped_reports[word[8:0]]++;
    endfunction

    // the next report due for the link at cycle t, after dropping those whose time has passed
    function bit due(longint t, output logic [31:0] word, output int received);
      int i;
      i = 0;
      while (i < pending_word.size()) begin
        if (expired(pending_received[i], t)) begin
          drop_report(pending_word[i]);
          pending_word.delete(i);
          pending_received.delete(i);
          pending_frame.delete(i);
          pending_time.delete(i);
        end else if (pending_time[i] <= t) begin
          word = pending_word[i];
          received = pending_received[i];
          pending_word.delete(i);
          pending_received.delete(i);
          pending_frame.delete(i);
          pending_time.delete(i);
          return 1;
        end else begin
          i++;
        end
      end
      return 0;
    endfunction

    // the framer's pulse at cycle t ends a frame and starts the next
    function void frame_start(longint t, bit relock);
      int required;
      int allowed;
      int index;

      // reports of the frame that ends, then the use of its grants
      foreach (flows[i]) begin
        int flow;
        int reported;
        flow = flows[i];
        reported = (queue[flow] > BACKLOG_MAX) ? BACKLOG_MAX : (queue[flow] < 0) ? 0 : queue[flow];
        pending_word.push_back(report_word(flow, reported));
        pending_received.push_back(pulse);
        pending_frame.push_back(pulse + 1 + report_delay[flow]);
        pending_time.push_back(FRAMER_NEVER);
      end
      foreach (placed_flow[i]) begin
        queue[placed_flow[i]] -= placed_size[i];
        unused[placed_flow[i]] -= placed_size[i];
      end
      placed_flow.delete();
      placed_size.delete();

      // a relock discards the grants held for later frames, and the numbering is taken from the next grant
      if (relock) begin
        relock_pulse = pulse + 1;
        relaxed_until = pulse + 1 + FRAMER_RELAXED_LAG;
        if (relock_grants) begin
          foreach (held_flow[i])
            discarded_grants[held_flow[i]]++;
          held_flow.delete();
          held_size.delete();
          held_target.delete();
          numbered = 0;
        end
      end
      pulse++;
      frame = frame_add(frame, 1);

      // grants for the new frame are given to the ONU
      index = 0;
      while (index < held_flow.size()) begin
        int i;
        i = index;
        if (held_target[i] == frame) begin
          int flow;
          flow = held_flow[i];
          if (!twice_failed[flow] && unused[flow] + held_size[i] > queue[flow]) begin
            twice_failed[flow] = 1;
            model.fail(t, $sformatf("framer %0d flow %0d: grant of %0d placed in frame %0d while the ONU holds %0d quanta and %0d of unused grants, so a quantum is granted twice",
                                    port, flow, held_size[i], frame, queue[flow], unused[flow]));
          end
          unused[flow] += held_size[i];
          placed[flow] += held_size[i];
          placed_flow.push_back(flow);
          placed_size.push_back(held_size[i]);
          held_flow.delete(i);
          held_size.delete(i);
          held_target.delete(i);
        end else begin
          index++;
        end
      end
      foreach (pending_frame[i])
        if (pending_frame[i] == pulse)
          pending_time[i] = t + FRAMER_REPORT_DELAY;

      // every quantum placed within six frames of its arrival, ten after a relock or a core reset
      allowed = (pulse < relaxed_until) ? FRAMER_RELAXED_LAG : FRAMER_LAG;
      foreach (flows[i]) begin
        int flow;
        flow = flows[i];
        required = 0;
        for (int k = 0; k <= pulse - allowed && k < FRAMER_FRAMES; k++)
          required += arrived_in[flow][k];
        model.checks++;
        if (!lag_failed[flow] && placed[flow] < required) begin
          lag_failed[flow] = 1;
          model.fail(t, $sformatf("framer %0d flow %0d: %0d quanta placed by frame %0d, %0d arrived %0d or more frames before",
                                  port, flow, placed[flow], frame, required, allowed));
        end
      end
    endfunction

    // a grant taken from the link at cycle t
    function void grant(logic [39:0] word, longint t);
      int flow;
      int size;
      int field;
      int ahead;
      flow = word[8:0];
      size = word[30:20];
      field = word[39:31];
      if (!member[flow])
        return;
      fields[flow].push_back(field);
      if (!numbered) begin
        frame = frame_add(field, -1);
        numbered = 1;
      end
      ahead = frame_add(field, -frame);
      if (ahead == 0 || ahead >= FRAME_NUMBERS / 2) begin
        late_grants[flow]++;
        if (grant_delivery) begin
          dropped_grants[flow]++;
          return;
        end
        field = frame_add(frame, 1);
      end
      held_flow.push_back(flow);
      held_size.push_back(size);
      held_target.push_back(field);
    endfunction

    // the framer numbers its frames as the port does, after a time without pulses
    function void resync(int current);
      frame = current;
      numbered = 1;
    endfunction

    // a core reset restarts the port's numbering, which the framer takes from the next grant
    function void core_reset();
      numbered = 0;
      relaxed_until = pulse + 1 + FRAMER_RELAXED_LAG;
    endfunction

    // every quantum that arrived has been placed once, and the ONU has sent it
    function void settled(longint t, int flow);
      model.check(placed[flow] == arrived[flow] && queue[flow] == 0 && unused[flow] == 0, t,
                  $sformatf("framer %0d flow %0d: %0d quanta arrived, %0d placed, %0d still queued at the ONU",
                            port, flow, arrived[flow], placed[flow], queue[flow]));
    endfunction
  endclass

endpackage
