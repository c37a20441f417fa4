module upstream_shaper_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import shaper_model_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int WORKLOAD_FLOWS = 64;
  localparam int ONE_BIN_FLOWS = 64;
  localparam int REFRESH_PERIOD = 28;
  localparam int EDGE_HISTORY = 1024;
  localparam int SPREAD_FLOW = 400;
  localparam int SPREAD_GROUP = 40;
  localparam int SPREAD_GRANT = 3;
  localparam int SPREAD_HOLD = 2600;
  localparam int SPREAD_HOLD_PERIOD = 8192;
  localparam int SPREAD_SLACK = 300;
  localparam longint SPREAD_END = 68000;
  localparam int SPREAD_FAST_INTERVAL = 341;
  localparam int SPREAD_SLOW_INTERVAL = 1023;
  localparam int SPREAD_FAR_FLOW = 420;
  localparam int SPREAD_FAR_GROUP = 41;
  localparam int SPREAD_FAR_DELAY = 4 * SPREAD_HOLD_PERIOD;
  localparam int SPREAD_FAR_CLOSED = 25000;
  localparam int SPREAD_FAR_STEP = 2048;
  localparam int SPREAD_LATE_FLOW = 424;
  localparam int SPREAD_LATE_GROUP = 42;
  localparam int SPREAD_LATE_START = 34000;
  localparam int CHAIN_PORT = 2;
  localparam int WALK_PORT = 3;
  localparam int COLLECT_GROUP = 9;
  localparam int COLLECT_CLOSED = 200000;
  localparam int CHAIN_FLOW = 96;
  localparam int CHAIN_WAIT = 1000;
  localparam int WALK_SLACK = 300;
  localparam int REFILL_FLOW = 160;
  localparam int REFILL_COUNT = 4;

  // run selection
  string test_name;
  real period_core;
  real period_pon;
  int seed;
  longint cycle_limit;

  // clocks and resets
  logic clk_core;
  logic clk_pon;
  logic rst_core_n;
  logic rst_pon_n;
  longint core_cycle;
  longint pon_cycle;

  // configuration link
  logic cfg_in_valid;
  logic [31:0] cfg_in_data;
  logic cfg_in_last;
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire [31:0] cfg_out_data;
  wire cfg_out_last;
  logic cfg_out_ready;

  // framer links
  logic report_valid [PORTS];
  logic [31:0] report_data [PORTS];
  wire report_ready [PORTS];
  wire grant_valid [PORTS];
  wire [39:0] grant_data [PORTS];
  logic grant_ready [PORTS];
  logic pon_frame_sync;
  wire [4:0] scan_out;

  upstream_shaper dut (
    .clk_core(clk_core),
    .clk_pon(clk_pon),
    .rst_core_n(rst_core_n),
    .rst_pon_n(rst_pon_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(5'b0),
    .scan_out(scan_out),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .cfg_out_ready(cfg_out_ready),
    .pon0_report_valid(report_valid[0]),
    .pon0_report_data(report_data[0]),
    .pon0_report_ready(report_ready[0]),
    .pon0_grant_valid(grant_valid[0]),
    .pon0_grant_data(grant_data[0]),
    .pon0_grant_ready(grant_ready[0]),
    .pon1_report_valid(report_valid[1]),
    .pon1_report_data(report_data[1]),
    .pon1_report_ready(report_ready[1]),
    .pon1_grant_valid(grant_valid[1]),
    .pon1_grant_data(grant_data[1]),
    .pon1_grant_ready(grant_ready[1]),
    .pon2_report_valid(report_valid[2]),
    .pon2_report_data(report_data[2]),
    .pon2_report_ready(report_ready[2]),
    .pon2_grant_valid(grant_valid[2]),
    .pon2_grant_data(grant_data[2]),
    .pon2_grant_ready(grant_ready[2]),
    .pon3_report_valid(report_valid[3]),
    .pon3_report_data(report_data[3]),
    .pon3_report_ready(report_ready[3]),
    .pon3_grant_valid(grant_valid[3]),
    .pon3_grant_data(grant_data[3]),
    .pon3_grant_ready(grant_ready[3]),
    .pon_frame_sync(pon_frame_sync)
  );

  shaper_model model;

  // bench checks outside the model
  int bench_checks;

  function automatic void fail(string message);
    model.fail(core_cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    model.check(condition, core_cycle, message);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_core))
      period_core = 8.51;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    period_pon = 6.43;
    clk_core = 0;
    forever #(period_core / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_pon = 0;
    #1.7;
    forever #(period_pon / 2.0) clk_pon = ~clk_pon;
  end

  // edge k of a clock is the one that sets its cycle count to k
  real core_edge_time [EDGE_HISTORY];
  real pon_edge_time [EDGE_HISTORY];

  initial core_cycle = 0;
  always @(posedge clk_core) begin
    core_edge_time[(core_cycle + 1) % EDGE_HISTORY] = $realtime;
    core_cycle <= core_cycle + 1;
    model.clock.advance(core_cycle);
  end

  initial pon_cycle = 0;
  always @(posedge clk_pon) begin
    pon_edge_time[(pon_cycle + 1) % EDGE_HISTORY] = $realtime;
    pon_cycle <= pon_cycle + 1;
  end

  // last core edge at or before a time, or strictly before it
  function automatic longint core_edge_before(real when, bit inclusive);
    longint k;
    k = core_cycle;
    while (k > 0 && core_cycle - k < EDGE_HISTORY - 1 &&
           (inclusive ? core_edge_time[k % EDGE_HISTORY] > when : core_edge_time[k % EDGE_HISTORY] >= when))
      k--;
    return k;
  endfunction

  // watchdog
  initial begin
    cycle_limit = 400000;
    forever begin
      @(posedge clk_core);
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: run %s did not finish within %0d core cycles", test_name, cycle_limit));
        finish_run();
      end
    end
  end

  // configuration driver
  logic [31:0] cfg_tx_data [$];
  logic cfg_tx_last [$];
  int cfg_gap_pct;
  int cfg_out_ready_pct;
  bit cfg_flush;

  int cfg_next_id;
  int cfg_pending_id [$];
  logic [31:0] cfg_pending_header [$];
  int cfg_pending_status [$];
  logic [31:0] cfg_rx_words [$];
  logic [31:0] cfg_last_out_data;
  bit cfg_out_hold;

  int rsp_status [int];
  logic [63:0] rsp_data [int];
  longint rsp_time [int];
  bit rsp_done [int];
  bit rsp_lost [int];
  longint cfg_header_accept_time [int];
  int cfg_tx_id [$];

  initial begin
    cfg_in_valid = 0;
    cfg_in_data = '0;
    cfg_in_last = 0;
    cfg_out_ready = 1;
    cfg_gap_pct = 0;
    cfg_out_ready_pct = 100;
    cfg_flush = 0;
    cfg_next_id = 0;
    cfg_out_hold = 0;
  end

  function automatic void cfg_response(logic [31:0] words [$]);
    int id;
    logic [31:0] header;
    int expected;
    int status;
    int opcode;
    string what;

    if (cfg_pending_id.size() == 0) begin
      fail($sformatf("configuration response %08h with no request outstanding", words[0]));
      return;
    end
    id = cfg_pending_id.pop_front();
    header = cfg_pending_header.pop_front();
    expected = cfg_pending_status.pop_front();
    status = words[0][19:18];
    opcode = header[31:28];
    what = $sformatf("configuration request %0d (header %08h)", id, header);
    check(words[0][31:20] == header[31:20] && words[0][15:0] == header[15:0],
          $sformatf("%s: response header %08h does not echo it", what, words[0]));
    check(words[0][17:16] == 0, $sformatf("%s: reserved response bits set in %08h", what, words[0]));
    check(expected == STATUS_ANY || status == expected,
          $sformatf("%s: status %0d, expected %0d", what, status, expected));
    if (status == STATUS_DONE && opcode == OP_READ)
      check(words.size() == 3, $sformatf("%s: read answered with %0d words, expected 3", what, words.size()));
    else
      check(words.size() == 1, $sformatf("%s: status %0d answered with %0d words, expected 1", what, status,
                                         words.size()));
    rsp_status[id] = status;
    rsp_data[id] = (words.size() == 3) ? {words[2], words[1]} : 64'd0;
    rsp_time[id] = core_cycle;
    rsp_done[id] = 1;
  endfunction

  always @(posedge clk_core) begin
    if (cfg_flush) begin
      cfg_tx_data.delete();
      cfg_tx_last.delete();
      cfg_tx_id.delete();
      foreach (cfg_pending_id[i])
        rsp_lost[cfg_pending_id[i]] = 1;
      cfg_pending_id.delete();
      cfg_pending_header.delete();
      cfg_pending_status.delete();
      cfg_rx_words.delete();
      cfg_in_valid <= 0;
      cfg_out_hold = 0;
      cfg_flush = 0;
    end else begin
      bit taken;
      taken = cfg_in_valid && cfg_in_ready;
      if (taken) begin
        if (cfg_tx_id[0] >= 0)
          cfg_header_accept_time[cfg_tx_id[0]] = core_cycle;
        void'(cfg_tx_data.pop_front());
        void'(cfg_tx_last.pop_front());
        void'(cfg_tx_id.pop_front());
      end
      if (!cfg_in_valid || taken) begin
        if (cfg_tx_data.size() > 0 && $urandom_range(99) >= cfg_gap_pct) begin
          cfg_in_valid <= 1;
          cfg_in_data <= cfg_tx_data[0];
          cfg_in_last <= cfg_tx_last[0];
        end else begin
          cfg_in_valid <= 0;
        end
      end

      // responses
      if (cfg_out_hold && rst_core_n)
        check(cfg_out_valid && cfg_out_data == cfg_last_out_data,
              "cfg_out dropped or changed a word before it was taken");
      cfg_out_hold = cfg_out_valid && !cfg_out_ready;
      cfg_last_out_data = cfg_out_data;
      if (cfg_out_valid && cfg_out_ready && bench_live) begin
        cfg_rx_words.push_back(cfg_out_data);
        if (cfg_out_last) begin
          cfg_response(cfg_rx_words);
          cfg_rx_words.delete();
        end
      end
      cfg_out_ready <= ($urandom_range(99) < cfg_out_ready_pct);
    end
  end

  function automatic int cfg_post_words(logic [31:0] words [$], int expect_status);
    int id;
    id = cfg_next_id++;
    foreach (words[i]) begin
      cfg_tx_data.push_back(words[i]);
      cfg_tx_last.push_back(i == words.size() - 1);
      cfg_tx_id.push_back(i == 0 ? id : -1);
    end
    cfg_pending_id.push_back(id);
    cfg_pending_header.push_back(words[0]);
    cfg_pending_status.push_back(expect_status);
    rsp_done[id] = 0;
    rsp_lost[id] = 0;
    return id;
  endfunction

  function automatic int cfg_post_write(int target, int tbl, int index, logic [63:0] data, int expect_status);
    logic [31:0] words [$];
    if (target < PORTS && tbl == TABLE_PORT && index == REG_CONTROL && !data[0])
      stop_time[target] = core_cycle;
    words.push_back(request_header(OP_WRITE, target, tbl, index));
    words.push_back(data[31:0]);
    words.push_back(data[63:32]);
    return cfg_post_words(words, expect_status);
  endfunction

  function automatic int cfg_post_read(int target, int tbl, int index, int expect_status);
    logic [31:0] words [$];
    words.push_back(request_header(OP_READ, target, tbl, index));
    return cfg_post_words(words, expect_status);
  endfunction

  task automatic cfg_wait(int id);
    longint deadline;
    deadline = core_cycle + 20000;
    while (!rsp_done[id] && !rsp_lost[id] && core_cycle < deadline)
      @(posedge clk_core);
    if (!rsp_done[id] && !rsp_lost[id])
      fail($sformatf("configuration request %0d not answered within 20,000 cycles", id));
  endtask

  task automatic cfg_drain();
    longint deadline;
    deadline = core_cycle + 200000;
    while (cfg_pending_id.size() > 0 && core_cycle < deadline)
      @(posedge clk_core);
    if (cfg_pending_id.size() > 0)
      fail($sformatf("%0d configuration requests not answered", cfg_pending_id.size()));
  endtask

  task automatic cfg_write(int target, int tbl, int index, logic [63:0] data, int expect_status = STATUS_DONE);
    int id;
    id = cfg_post_write(target, tbl, index, data, expect_status);
    cfg_wait(id);
  endtask

  task automatic cfg_read(int target, int tbl, int index, output logic [63:0] data,
                          input int expect_status = STATUS_DONE);
    int id;
    id = cfg_post_read(target, tbl, index, expect_status);
    cfg_wait(id);
    data = rsp_data[id];
  endtask

  task automatic expect_read(int target, int tbl, int index, logic [63:0] expected, logic [63:0] mask,
                             string what);
    logic [63:0] data;
    cfg_read(target, tbl, index, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s (target %0d table %0d index %0d): read %016h, expected %016h under mask %016h",
                    what, target, tbl, index, data, expected, mask));
  endtask

  // framer models
  logic [31:0] report_queue [PORTS][$];
  int report_gap_pct [PORTS];
  longint report_accept_time [PORTS][FLOWS];
  real report_accept_real [PORTS][FLOWS];
  longint report_accept_pon [PORTS][FLOWS];
  int reports_accepted [PORTS];
  int ready_mode [PORTS];
  int ready_pct [PORTS];
  bit grant_hold [PORTS];
  bit grant_valid_before [PORTS];
  longint grant_rise_pon [PORTS];
  logic [39:0] grant_held [PORTS];
  longint stall_floor [PORTS];
  int grants_seen [PORTS];
  int quanta_seen [PORTS];
  longint last_grant_time [PORTS];
  longint grant_forbid_from [PORTS];
  longint grant_forbid_until [PORTS];
  bit report_closed [PORTS];
  longint stop_time [PORTS];
  bit ready_wait [PORTS];
  bit report_valid_before [PORTS];
  bit report_ready_before [PORTS];
  bit bench_live;
  bit link_quiet;
  bit link_reset;
  bit sync_request;
  bit sync_relock;
  longint sync_sampled_pon;

  // framers with their duties, for the flows that a run hands to them
  framer_model framer [PORTS];
  int report_received [PORTS][$];
  int intake_drops [PORTS];
  logic [31:0] ready_word [PORTS];
  bit ready_word_pending [PORTS];
  longint ready_seen_pon [PORTS];
  longint framer_next_pulse;
  bit framer_next_relock;

  // per-frame statistics for the workload figure and the clipping check
  longint frame_first [PORTS][FRAME_NUMBERS];
  longint frame_last [PORTS][FRAME_NUMBERS];
  int frame_quanta [PORTS][FRAME_NUMBERS];
  int frame_grants [PORTS][FRAME_NUMBERS];
  int frame_class_quanta [PORTS][FRAME_NUMBERS][CLASSES];
  bit frame_single [PORTS][FRAME_NUMBERS];
  int frame_gap_worst [PORTS][FRAME_NUMBERS];
  longint frame_gap_time [PORTS][FRAME_NUMBERS];
  int frame_gaps_long [PORTS][FRAME_NUMBERS];

  // latency measurement
  bit latency_active;
  int latency_worst;
  int latency_best;
  int latency_samples;
  int latency_phase_count [PORTS][4];
  longint latency_grant_time [PORTS][FLOWS];
  longint latency_rise_pon [PORTS][FLOWS];
  longint latency_taken_pon [PORTS][FLOWS];

  longint first_grant_time [PORTS][FLOWS];

  int quanta_at_reset [PORTS][FLOWS];
  int grants_at_reset [PORTS];

  // exact clipping check
  bit clip_check;
  int clip_remaining [PORTS][FLOWS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      report_valid[p] = 0;
      report_data[p] = '0;
      grant_ready[p] = 1;
      report_gap_pct[p] = 0;
      ready_mode[p] = 0;
      ready_pct[p] = 100;
      grant_hold[p] = 0;
      grant_valid_before[p] = 0;
      grant_rise_pon[p] = -1;
      stall_floor[p] = NEVER;
      grants_seen[p] = 0;
      quanta_seen[p] = 0;
      reports_accepted[p] = 0;
      last_grant_time[p] = 0;
      grant_forbid_from[p] = NEVER;
      grant_forbid_until[p] = 0;
      report_closed[p] = 0;
      intake_drops[p] = 0;
      ready_word_pending[p] = 0;
      ready_seen_pon[p] = -1;
      for (int f = 0; f < FLOWS; f++) begin
        report_accept_time[p][f] = -1;
        latency_grant_time[p][f] = -1;
        first_grant_time[p][f] = -1;
        clip_remaining[p][f] = 0;
      end
    end
    clear_frame_statistics();
    bench_live = 0;
    link_quiet = 0;
    link_reset = 0;
    sync_request = 0;
    sync_relock = 0;
    sync_sampled_pon = -1;
    framer_next_pulse = 0;
    framer_next_relock = 0;
    pon_frame_sync = 0;
    latency_active = 0;
    latency_worst = 0;
    latency_best = 1000000;
    latency_samples = 0;
    clip_check = 0;
  end

  function automatic void clear_frame_statistics();
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < FRAME_NUMBERS; n++) begin
        frame_first[p][n] = -1;
        frame_last[p][n] = -1;
        frame_quanta[p][n] = 0;
        frame_grants[p][n] = 0;
        frame_single[p][n] = 1;
        frame_gap_worst[p][n] = 0;
        frame_gap_time[p][n] = 0;
        frame_gaps_long[p][n] = 0;
        for (int c = 0; c < CLASSES; c++)
          frame_class_quanta[p][n][c] = 0;
      end
  endfunction

  function automatic void take_report(int p, logic [31:0] word);
    int flow;
    flow = word[8:0];
    reports_accepted[p]++;

    // the word that the intake drops when ready rises counts as never sent
    if (model.drop_next[p])
      intake_drops[p]++;
    if (!model.drop_next[p]) begin
      report_accept_time[p][flow] = core_cycle;
      report_accept_real[p][flow] = $realtime;
      report_accept_pon[p][flow] = pon_cycle + 1;
    end
    model.report(p, flow, word[19:9], core_cycle);
    if (report_closed[p])
      fail($sformatf("port %0d accepted report %08h while stopped", p, word));
  endfunction

  function automatic void take_grant(int p, logic [39:0] word);
    int flow;
    int start;
    int size;
    int frame;
    longint decided;

    flow = word[8:0];
    start = word[19:9];
    size = word[30:20];
    frame = word[39:31];
    decided = ((stall_floor[p] < core_cycle) ? stall_floor[p] : core_cycle) - LINK_LATENCY;
    if (core_cycle >= grant_forbid_from[p] && core_cycle < grant_forbid_until[p])
      fail($sformatf("port %0d granted flow %0d (start %0d size %0d) while it should be stopped", p, flow,
                     start, size));
    if (clip_check && model.clock.near_start(decided - DEQUEUE_LEAD, core_cycle)) begin
      clip_remaining[p][flow] -= size;
    end else if (clip_check) begin
      int expected;
      expected = clip_remaining[p][flow];
      if (expected > model.max_grant[p])
        expected = model.max_grant[p];
      if (expected > FRAME_QUANTA - start)
        expected = FRAME_QUANTA - start;
      check(size == expected,
            $sformatf("port %0d flow %0d start %0d: size %0d, expected %0d (backlog %0d, frame room %0d)", p,
                      flow, start, size, expected, clip_remaining[p][flow], FRAME_QUANTA - start));
      clip_remaining[p][flow] -= size;
    end
    model.grant(p, word, core_cycle, decided);
    if (framer[p].active)
      framer[p].grant(word, core_cycle);
    steady_grant(p, flow, frame, size);
    window_grant(p, flow, size);
    if (first_grant_time[p][flow] < 0)
      first_grant_time[p][flow] = core_cycle;
    grants_seen[p]++;
    quanta_seen[p] += size;
    last_grant_time[p] = core_cycle;
    if (frame_first[p][frame] < 0) begin
      frame_first[p][frame] = core_cycle;
    end else begin
      int gap;
      gap = core_cycle - frame_last[p][frame];
      if (gap > frame_gap_worst[p][frame]) begin
        frame_gap_worst[p][frame] = gap;
        frame_gap_time[p][frame] = core_cycle;
      end
      if (gap > 5)
        frame_gaps_long[p][frame]++;
    end
    frame_last[p][frame] = core_cycle;
    frame_quanta[p][frame] += size;
    frame_grants[p][frame]++;
    if (size != 1)
      frame_single[p][frame] = 0;
    frame_class_quanta[p][frame][model.flows[p][flow].class_index] += size;
    if (latency_active && latency_grant_time[p][flow] < 0) begin
      latency_grant_time[p][flow] = core_cycle;
      latency_rise_pon[p][flow] = grant_rise_pon[p];
      latency_taken_pon[p][flow] = pon_cycle + 1;
    end
  endfunction

  always @(posedge clk_pon) if (bench_live) begin
    for (int p = 0; p < PORTS; p++) begin
      bit accepted;

      // report link; a word held on it while ready was low for a reset, the sweep or a stop is dropped, and
      // an enable that finds ready high (a port already running) drops nothing
      if (ready_wait[p] && report_ready[p]) begin
        if (!report_ready_before[p] && report_valid_before[p])
          model.ready_restored(p);
        ready_wait[p] = 0;
        ready_seen_pon[p] = pon_cycle;
        if (ready_word_pending[p]) begin
          report_queue[p].push_back(ready_word[p]);
          report_received[p].push_back(-1);
          ready_word_pending[p] = 0;
        end
      end
      report_valid_before[p] = report_valid[p];
      report_ready_before[p] = report_ready[p];
      accepted = report_valid[p] && report_ready[p];
      if (accepted) begin
        take_report(p, report_data[p]);
        void'(report_queue[p].pop_front());
        void'(report_received[p].pop_front());
      end
      if (framer[p].active) begin
        logic [31:0] word;
        int received;
        while (framer[p].due(core_cycle, word, received)) begin
          report_queue[p].push_back(word);
          report_received[p].push_back(received);
        end
      end
      if (!report_valid[p] || accepted) begin
        // a report that the framer can no longer transfer in time is dropped before it goes on the link
        while (framer[p].active && report_queue[p].size() > 0 && report_received[p][0] >= 0 &&
               framer[p].expired(report_received[p][0], core_cycle)) begin
          framer[p].drop_report(report_queue[p].pop_front());
          void'(report_received[p].pop_front());
        end
        if (report_queue[p].size() > 0 && $urandom_range(99) >= report_gap_pct[p]) begin
          report_valid[p] <= 1;
          report_data[p] <= report_queue[p][0];
        end else begin
          report_valid[p] <= 0;
        end
      end

      // grant link; valid sampled high here after low at the edge before rose at the edge before
      if (grant_valid[p] && !grant_valid_before[p])
        grant_rise_pon[p] = pon_cycle;
      grant_valid_before[p] = grant_valid[p];
      if (grant_valid[p] && grant_ready[p])
        take_grant(p, grant_data[p]);
      if (grant_hold[p] && !link_reset)
        check(grant_valid[p] && grant_data[p] == grant_held[p],
              $sformatf("port %0d dropped or changed grant %010h before it was taken", p, grant_held[p]));
      grant_hold[p] = grant_valid[p] && !grant_ready[p];
      grant_held[p] = grant_data[p];
      if (!grant_valid[p])
        stall_floor[p] = NEVER;
      else if (!grant_ready[p] && stall_floor[p] == NEVER)
        stall_floor[p] = core_cycle;
      case (ready_mode[p])
        0: grant_ready[p] <= 1;
        1: grant_ready[p] <= 0;
        default: grant_ready[p] <= ($urandom_range(99) < ready_pct[p]);
      endcase

      // links held in reset
      if (link_quiet) begin
        check(!report_ready[p], $sformatf("port %0d report_ready high while its logic is in reset", p));
        check(!grant_valid[p], $sformatf("port %0d grant_valid high while its logic is in reset", p));
      end
    end

    // frame sync
    if (sync_request) begin
      pon_frame_sync <= 1;
      model.clock.sync(core_cycle);
      for (int p = 0; p < PORTS; p++)
        if (framer[p].active) begin
          framer[p].frame_start(core_cycle, sync_relock);
          framer[p].next_pulse = framer_next_pulse;
          framer[p].next_relock = framer_next_relock;
        end
      sync_sampled_pon = pon_cycle + 2;
      sync_request = 0;
      sync_relock = 0;
    end else begin
      pon_frame_sync <= 0;
    end
  end

  // helpers
  task automatic core_wait(longint cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic pon_wait(longint cycles);
    repeat (cycles) @(posedge clk_pon);
  endtask

  task automatic frame_sync();
    sync_request = 1;
    while (sync_request)
      @(posedge clk_pon);
    pon_wait(2);
  endtask

  function automatic void send_report(int p, int flow, int backlog);
    report_queue[p].push_back(report_word(flow, backlog));
    report_received[p].push_back(-1);
  endfunction

  task automatic wait_reports_sent(longint timeout = 50000);
    longint deadline;
    bit busy;
    deadline = core_cycle + timeout;
    do begin
      @(posedge clk_pon);
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (report_queue[p].size() > 0)
          busy = 1;
    end while (busy && core_cycle < deadline);
    if (busy)
      fail("reports not accepted in time");
  endtask

  function automatic int flow_quanta(int p, int flow);
    return model.flows[p][flow].quanta;
  endfunction

  // wait until every listed flow has reached its expected quanta, then check that none goes beyond;
  // several ports reach their totals first and then settle once
  int settle_port [$];
  int settle_flow [$];
  int settle_expected [$];

  task automatic reach_quanta(int p, int flows [$], int expected [$], longint timeout);
    longint deadline;
    bit short;
    deadline = core_cycle + timeout;
    do begin
      core_wait(16);
      short = 0;
      foreach (flows[i])
        if (flow_quanta(p, flows[i]) < expected[i])
          short = 1;
    end while (short && core_cycle < deadline);
    foreach (flows[i]) begin
      settle_port.push_back(p);
      settle_flow.push_back(flows[i]);
      settle_expected.push_back(expected[i]);
    end
  endtask

  task automatic settle_quanta(longint settle);
    core_wait(settle);
    foreach (settle_flow[i])
      check(flow_quanta(settle_port[i], settle_flow[i]) == settle_expected[i],
            $sformatf("port %0d flow %0d: %0d quanta granted, expected %0d", settle_port[i], settle_flow[i],
                      flow_quanta(settle_port[i], settle_flow[i]), settle_expected[i]));
    settle_port.delete();
    settle_flow.delete();
    settle_expected.delete();
  endtask

  task automatic expect_quanta(int p, int flows [$], int expected [$], longint timeout, longint settle = 400);
    reach_quanta(p, flows, expected, timeout);
    settle_quanta(settle);
  endtask

  task automatic wait_sweep(string when);
    longint start;
    start = core_cycle;
    while (!cfg_in_ready && core_cycle < start + 4000)
      @(posedge clk_core);
    check(cfg_in_ready, $sformatf("cfg_in_ready still low 4,000 cycles after %s", when));
    $display("INFO sweep after %s ended after %0d core cycles", when, core_cycle - start);
  endtask

  task automatic power_up(bit pass_hold = 1);
    rst_core_n = 0;
    rst_pon_n = 0;
    core_wait(16);
    pon_wait(16);
    @(negedge clk_pon);
    rst_pon_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    model.core_reset(core_cycle);
    bench_live = 1;
    wait_sweep("power-up");
    expect_read(TARGET_TOP, TABLE_TOP, TOP_STATUS, 64'd1, 64'hffff_ffff_ffff_ffff, "top status after sweep");
    probe_bins();
    if (pass_hold) begin
      pass_sweep_hold();
      clear_sweep_counts();
    end
  endtask

  // the sweep's count blocks every report until the third frame start after the reset, and the
  // pulses start those frames at once; they are 64 cycles apart, so none falls in a frame's first 16
  task automatic pass_sweep_hold();
    repeat (3) begin
      core_wait(64);
      frame_sync();
    end
  endtask

  // A sweep count that no access has cleared reads as f + 1 again in frame 4, and the runs start frame 4
  // with a pulse long before the refresh has visited every flow. A report of zero to every flow in frame 3
  // clears them all, and the ports are stopped again afterwards.
  task automatic clear_sweep_counts();
    bit waiting;
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);
    do begin
      @(posedge clk_pon);
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (!report_ready[p])
          waiting = 1;
    end while (waiting);
    for (int f = 0; f < FLOWS; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, 0);
    wait_reports_sent();
    core_wait(64);
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 0);
    for (int p = 0; p < PORTS; p++)
      wait_stopped(p);
    for (int p = 0; p < PORTS; p++) begin
      reports_accepted[p] = 0;
      for (int f = 0; f < FLOWS; f++)
        report_accept_time[p][f] = -1;
    end
  endtask

  task automatic probe_bins();
    int id;
    id = cfg_post_read(0, TABLE_BIN, 256, STATUS_ANY);
    cfg_wait(id);
    model.bin_shift = (rsp_status[id] == STATUS_DONE) ? 9 : 10;
    check(rsp_status[id] == STATUS_DONE || rsp_status[id] == STATUS_BAD,
          $sformatf("bin 256 read gave status %0d", rsp_status[id]));
    $display("INFO %0d bins per class", (rsp_status[id] == STATUS_DONE) ? 128 : 64);
  endtask

  function automatic int bins_per_class();
    return (model.bin_shift == 9) ? 128 : 64;
  endfunction

  task automatic calibrate_frames();
    int id;
    longint sent;
    repeat (4) begin
      sent = core_cycle;
      id = cfg_post_read(TARGET_TOP, TABLE_TOP, TOP_FRAME, STATUS_DONE);
      cfg_wait(id);
      if (model.clock.calibrate(sent, rsp_time[id], rsp_data[id][8:0])) begin
        $display("INFO frame %0d current at cycle %0d", rsp_data[id][8:0], rsp_time[id]);
        return;
      end
      core_wait(64);
    end
    fail("frame number could not be read away from a frame start");
  endtask

  task automatic setup_port(int p, int weights, int tau, int max_grant, int defer_delay);
    void'(cfg_post_write(p, TABLE_PORT, REG_WEIGHTS, 64'(weights), STATUS_DONE));
    void'(cfg_post_write(p, TABLE_PORT, REG_TAU, 64'(tau), STATUS_DONE));
    void'(cfg_post_write(p, TABLE_PORT, REG_MAX_GRANT, 64'(max_grant), STATUS_DONE));
    void'(cfg_post_write(p, TABLE_PORT, REG_DEFER_DELAY, 64'(defer_delay), STATUS_DONE));
    model.tau[p] = tau;
    model.max_grant[p] = max_grant;
  endtask

  task automatic enable_port(int p, bit on);
    if (on) begin
      model.restarted(p, stop_time[p]);
      ready_wait[p] = 1;
    end
    cfg_write(p, TABLE_PORT, REG_CONTROL, 64'(on));
  endtask

  function automatic void configure_flow(int p, int flow, int class_index, int group, int interval);
    void'(cfg_post_write(p, TABLE_FLOW, flow, flow_config_word(class_index, group, interval), STATUS_DONE));
    model.configure_flow(p, flow, class_index, group, interval, core_cycle);
  endfunction

  // a group whose bucket starts at now, so it passes at once, or ahead cycles later
  function automatic void configure_group(int group, int tau, int interval16, int ahead = -64);
    longint now_dut;
    now_dut = core_cycle - model.origin + ahead;
    void'(cfg_post_write(TARGET_TOP, TABLE_GROUP, group, group_word(now_dut * 16, tau, interval16), STATUS_DONE));
    model.configure_group(group, (core_cycle + ahead) * 16, tau, interval16);
  endfunction

  task automatic read_counter(int target, int index, output longint value);
    logic [63:0] data;
    cfg_read(target, target == TARGET_TOP ? TABLE_TOP : TABLE_PORT, index, data);
    value = data[31:0];
  endtask

  task automatic wait_stopped(int p, longint timeout = 2000);
    logic [63:0] data;
    longint deadline;
    deadline = core_cycle + timeout;
    do begin
      cfg_read(p, TABLE_PORT, REG_STATUS, data);
    end while (!data[0] && core_cycle < deadline);
    check(data[0], $sformatf("port %0d status not stopped %0d cycles after its enable was cleared", p, timeout));
  endtask

  task automatic finish_run();
    core_wait(20);
    if (cfg_pending_id.size() > 0)
      fail($sformatf("%0d configuration requests unanswered at the end", cfg_pending_id.size()));
    $display("BENCH %s: %0d checks, %0d failures, %0d grants (%0d %0d %0d %0d), %0d core cycles", test_name,
             model.checks, model.errors, grants_seen[0] + grants_seen[1] + grants_seen[2] + grants_seen[3],
             grants_seen[0], grants_seen[1], grants_seen[2], grants_seen[3], core_cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // runs
  // the flows are reported while grant_ready is held low, so they all wait in the bins, and a frame
  // sync then starts a fresh frame whose 1,215 decisions are measured with every flow backlogged
  task automatic run_workload();
    int measured [PORTS];
    int worst;
    longint counter;
    longint released;
    longint deadline;

    cycle_limit = 60000;
    power_up();
    for (int p = 0; p < PORTS; p++)
      setup_port(p, 32'h4321, 0, 1, 512);
    for (int g = 0; g < 4; g++)
      configure_group(g, 0, 0);
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < WORKLOAD_FLOWS; f++)
        configure_flow(p, f, f % CLASSES, (p + f) % 4, 0);
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = 1;
      enable_port(p, 1);
    end
    for (int f = 0; f < WORKLOAD_FLOWS; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, BACKLOG_MAX);
    wait_reports_sent();
    core_wait(64);
    frame_sync();
    core_wait(16);
    released = core_cycle;
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = 0;

    // the first frame started after the release, filled by every port
    foreach (measured[p])
      measured[p] = -1;
    deadline = core_cycle + 2 * FRAME_CYCLES;
    while (core_cycle < deadline) begin
      bit all;
      core_wait(64);
      all = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (measured[p] < 0)
          for (int n = 0; n < FRAME_NUMBERS; n++)
            if (frame_first[p][n] > released && frame_quanta[p][n] == FRAME_QUANTA)
              measured[p] = n;
        if (measured[p] < 0)
          all = 0;
      end
      if (all)
        break;
    end

    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      int n;
      int span;
      n = measured[p];
      if (n < 0) begin
        fail($sformatf("port %0d did not fill a frame of 1,215 quanta with every flow backlogged", p));
        continue;
      end
      span = frame_last[p][n] - frame_first[p][n] + 1;
      check(frame_single[p][n], $sformatf("port %0d frame %0d has grants larger than one quantum", p, n));
      $display("INFO port %0d frame %0d: %0d grants in %0d core cycles, classes %0d %0d %0d %0d", p, n,
               frame_grants[p][n], span, frame_class_quanta[p][n][0], frame_class_quanta[p][n][1],
               frame_class_quanta[p][n][2], frame_class_quanta[p][n][3]);
      $display("INFO port %0d frame %0d: %0d gaps over 5 cycles between grants, the longest %0d cycles at cycle %0d",
               p, n, frame_gaps_long[p][n], frame_gap_worst[p][n], frame_gap_time[p][n]);
      if (span > worst)
        worst = span;
      for (int c = 0; c < CLASSES; c++) begin
        int share;
        share = FRAME_QUANTA * (c + 1) / 10;
        check(frame_class_quanta[p][n][c] >= share - 8 && frame_class_quanta[p][n][c] <= share + 8,
              $sformatf("port %0d frame %0d class %0d: %0d quanta, weight %0d of 10 gives %0d", p, n, c,
                        frame_class_quanta[p][n][c], c + 1, share));
      end
    end
    $display("FIGURE frame_cycles %0d", worst);

    // counters, once the ports have stopped
    for (int p = 0; p < PORTS; p++)
      void'(cfg_post_write(p, TABLE_PORT, REG_CONTROL, 64'd0, STATUS_DONE));
    cfg_drain();
    for (int p = 0; p < PORTS; p++)
      wait_stopped(p);
    core_wait(100);
    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, REG_GRANTS, counter);
      check(counter == grants_seen[p], $sformatf("port %0d counts %0d grants sent, %0d seen", p, counter,
                                                 grants_seen[p]));
      read_counter(p, REG_DEFERS, counter);
      check(counter == 0, $sformatf("port %0d counts %0d defers with every group unlimited", p, counter));
    end
    read_counter(TARGET_TOP, TOP_DEFERS, counter);
    check(counter == 0, $sformatf("top counts %0d defers with every group unlimited", counter));
  endtask

  // one flow of each class per port, reported again each time with one quantum more than before,
  // so that every report leaves it exactly one quantum to grant from idle
  // the specification's figure from the edge counts of both crossings: the report leaves the intake
  // at the second core edge after its accepting edge, and the grant was written at the latest core
  // edge before the second framer edge ahead of the one that raised grant_valid, so the count is an
  // upper bound that never flatters the design
  function automatic int internal_latency(int p, int flow);
    longint leaves;
    longint written;
    longint rise;
    leaves = core_edge_before(report_accept_real[p][flow], 1) + 2;
    rise = latency_rise_pon[p][flow];
    written = core_edge_before(pon_edge_time[(rise - 2) % EDGE_HISTORY], 0);
    check(core_edge_time[written % EDGE_HISTORY] >= pon_edge_time[(rise - 3) % EDGE_HISTORY],
          $sformatf("port %0d flow %0d: grant_valid rose at framer edge %0d, three edges after no core edge", p,
                    flow, rise));
    return written - leaves;
  endfunction

  localparam int LATENCY_FLOWS = 8;
  localparam int BESIDE_FLOW = 80;

  task automatic run_latency();
    int worst_at [REFRESH_PERIOD];
    int external_worst;
    int external_best;
    string spread;

    cycle_limit = 40000;
    power_up();
    configure_group(0, 0, 0);
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 32'h1111, 0, 1, 512);
      for (int f = 0; f < LATENCY_FLOWS; f++)
        configure_flow(p, f, f % CLASSES, 0, 0);
    end
    configure_flow(1, 50, 0, 0, 0);
    for (int k = 0; k < 16; k++)
      configure_flow(1, BESIDE_FLOW + k, k % CLASSES, 0, 0);
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);
    core_wait(100);

    // each report is aimed at one residue of its acceptance cycle modulo 28, the refresh period,
    // until every residue has been hit, which also places reports at every phase of the wheel
    latency_active = 1;
    external_worst = 0;
    external_best = 1000000;
    foreach (worst_at[r])
      worst_at[r] = 0;
    for (int p = 0; p < PORTS; p++) begin
      bit hit [REFRESH_PERIOD];
      int missing;
      foreach (hit[r])
        hit[r] = 0;
      missing = REFRESH_PERIOD;
      for (int k = 0; k < 3 * REFRESH_PERIOD && missing > 0; k++) begin
        longint deadline;
        int f;
        int latency;
        int target;
        int residue;
        f = k % LATENCY_FLOWS;
        latency_grant_time[p][f] = -1;
        core_wait(8);
        target = 0;
        for (int r = 0; r < REFRESH_PERIOD; r++)
          if (!hit[(k + r) % REFRESH_PERIOD]) begin
            target = (k + r) % REFRESH_PERIOD;
            break;
          end
        while ((core_cycle + 2) % REFRESH_PERIOD != target)
          @(posedge clk_core);
        send_report(p, f, 1);
        deadline = core_cycle + 400;
        while (latency_grant_time[p][f] < 0 && core_cycle < deadline)
          @(posedge clk_pon);
        if (latency_grant_time[p][f] < 0) begin
          fail($sformatf("port %0d idle flow %0d not granted within 400 cycles of its report", p, f));
          continue;
        end
        check(latency_taken_pon[p][f] == latency_rise_pon[p][f] + 1,
              $sformatf("port %0d flow %0d: grant not taken at the first edge after grant_valid rose", p, f));
        latency = latency_grant_time[p][f] - report_accept_time[p][f];
        if (latency > external_worst)
          external_worst = latency;
        if (latency < external_best)
          external_best = latency;
        latency = internal_latency(p, f);
        residue = report_accept_time[p][f] % REFRESH_PERIOD;
        if (!hit[residue])
          missing--;
        hit[residue] = 1;
        if (latency > worst_at[residue])
          worst_at[residue] = latency;
        latency_phase_count[p][residue % 4]++;
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency < latency_best)
          latency_best = latency;
        latency_samples++;

        // pulses after the grants of flows 0 to 2 put three frame starts between two reports of one flow,
        // so its count is stale when the next report is judged, and the report lands
        if (f < 3) begin
          frame_sync();
          core_wait(20);
        end
      end
      check(missing == 0, $sformatf("port %0d: reports hit only %0d of the %0d refresh phases", p,
                                    REFRESH_PERIOD - missing, REFRESH_PERIOD));
    end

    $display("INFO %0d idle-flow reports, report accepted to grant taken %0d to %0d core cycles at the links",
             latency_samples, external_best, external_worst);
    $display("INFO %0d idle-flow reports, intake to grant FIFO at most %0d to %0d core cycles",
             latency_samples, latency_best, latency_worst);
    spread = "";
    foreach (worst_at[r])
      spread = {spread, $sformatf(" %0d", worst_at[r])};
    $display("INFO worst intake to grant FIFO by acceptance cycle modulo 28:%s", spread);
    $display("FIGURE grant_latency_cycles %0d", latency_worst);

    // idle flows reported while a busy flow of the same port is dequeued, both served; each idle flow
    // is reported once, since a second report in the same frame would be ignored
    send_report(1, 50, BACKLOG_MAX);
    core_wait(100);
    for (int k = 0; k < 16; k++) begin
      longint deadline;
      int f;
      f = BESIDE_FLOW + k;
      latency_grant_time[1][f] = -1;
      pon_wait(10 + $urandom_range(13));
      send_report(1, f, 1);
      deadline = core_cycle + 300;
      while (latency_grant_time[1][f] < 0 && core_cycle < deadline)
        @(posedge clk_pon);
      check(latency_grant_time[1][f] >= 0,
            $sformatf("port 1 idle flow %0d not granted within 300 cycles beside a busy flow", f));
    end
    latency_active = 0;
    check(core_cycle - model.flows[1][50].last_grant_time < 100, "port 1 busy flow 50 stopped beside idle flows");
    run_raise_checks();
  endtask

  // an idle flow at 896 cycles a quantum with tau 0, reported with two quanta, takes its first at once
  // with tat raised to now at the verdict, so its second deadline lies 896 cycles after the verdict.
  // the report is aimed so that this deadline falls 24 cycles before a slot end on one flow and 64 after
  // a slot start on the other; the second grant must then come within the deadline's slot and never
  // before it, which holds the raise, the product and the requeue to well under a slot
  localparam int RAISE_INTERVAL = 896;
  localparam int RAISE_FLOW = 60;

  task automatic run_raise_checks();
    int offsets [2];
    longint width;
    longint verdict_lead;
    offsets = '{1000, 64};
    width = longint'(1) << model.bin_shift;
    send_report(1, 50, 0);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2; k++)
        configure_flow(p, RAISE_FLOW + k, 0, 0, RAISE_INTERVAL);
    cfg_drain();
    core_wait(200);

    // the verdict follows the acceptance by about 14 cycles, and now runs 3 cycles behind the
    // bench's count from the reset release
    verdict_lead = 14 - 3;
    for (int k = 0; k < 2; k++) begin
      longint accepted [PORTS];
      longint deadline;
      longint slot_start;
      while (((core_cycle - model.origin + 2 + verdict_lead + RAISE_INTERVAL) % width) != offsets[k] % width)
        @(posedge clk_core);
      for (int p = 0; p < PORTS; p++)
        send_report(p, RAISE_FLOW + k, 2);
      wait_reports_sent();
      for (int p = 0; p < PORTS; p++) begin
        longint deadline_low;
        longint deadline_high;
        accepted[p] = report_accept_time[p][RAISE_FLOW + k];
        deadline_low = accepted[p] - model.origin - 3 + 8 + RAISE_INTERVAL;
        deadline_high = accepted[p] - model.origin - 3 + 20 + RAISE_INTERVAL;
        check(deadline_low / width == deadline_high / width,
              $sformatf("port %0d flow %0d: report accepted at cycle %0d leaves its deadline's slot open", p,
                        RAISE_FLOW + k, accepted[p]));
      end
      core_wait(2 * width);
      for (int p = 0; p < PORTS; p++) begin
        flow_state state;
        state = model.flows[p][RAISE_FLOW + k];
        deadline = accepted[p] - model.origin - 3 + 14 + RAISE_INTERVAL;
        slot_start = model.origin + 3 + (deadline / width) * width;
        check(state.quanta == 2, $sformatf("port %0d flow %0d granted %0d quanta of 2", p, RAISE_FLOW + k,
                                           state.quanta));
        check(state.last_grant_time >= slot_start && state.last_grant_time < slot_start + 300,
              $sformatf("port %0d flow %0d: second quantum seen at cycle %0d, its deadline's slot starts at %0d",
                        p, RAISE_FLOW + k, state.last_grant_time, slot_start));
      end
    end
  endtask

  task automatic run_config();
    logic [63:0] data;
    logic [63:0] pattern;
    int bin_count;
    int indices [$];
    logic [63:0] written [int];
    longint now_dut;
    int id;

    cycle_limit = 40000;
    power_up(0);
    bin_count = bins_per_class();
    cfg_gap_pct = 20;
    cfg_out_ready_pct = 60;

    // reset values
    for (int p = 0; p < PORTS; p++) begin
      expect_read(p, TABLE_PORT, REG_CONTROL, 64'd0, '1, "control after reset");
      expect_read(p, TABLE_PORT, REG_STATUS, 64'd3, '1, "status after reset");
      expect_read(p, TABLE_PORT, REG_WEIGHTS, 64'h1111, '1, "weights after reset");
      expect_read(p, TABLE_PORT, REG_TAU, 64'd0, '1, "tau after reset");
      expect_read(p, TABLE_PORT, REG_MAX_GRANT, 64'd1215, '1, "maximum grant after reset");
      expect_read(p, TABLE_PORT, REG_DEFER_DELAY, 64'd512, '1, "defer delay after reset");
      expect_read(p, TABLE_PORT, REG_GRANTS, 64'd0, '1, "grants after reset");
      expect_read(p, TABLE_PORT, REG_DEFERS, 64'd0, '1, "defers after reset");
    end
    expect_read(TARGET_TOP, TABLE_TOP, TOP_STATUS, 64'd1, '1, "top status after reset");
    expect_read(TARGET_TOP, TABLE_TOP, TOP_FRAME, 64'd0, ~64'h1ff, "top frame after reset");
    expect_read(TARGET_TOP, TABLE_TOP, TOP_CANDIDATES, 64'd0, '1, "top candidates after reset");
    expect_read(TARGET_TOP, TABLE_TOP, TOP_DEFERS, 64'd0, '1, "top defers after reset");

    // port registers, reserved bits read as zero
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, TABLE_PORT, REG_WEIGHTS, '1);
      expect_read(p, TABLE_PORT, REG_WEIGHTS, 64'hffff, '1, "weights written with ones");
      cfg_write(p, TABLE_PORT, REG_TAU, '1);
      expect_read(p, TABLE_PORT, REG_TAU, 64'hffff, '1, "tau written with ones");
      cfg_write(p, TABLE_PORT, REG_MAX_GRANT, '1);
      expect_read(p, TABLE_PORT, REG_MAX_GRANT, 64'h7ff, '1, "maximum grant written with ones");
      cfg_write(p, TABLE_PORT, REG_DEFER_DELAY, '1);
      expect_read(p, TABLE_PORT, REG_DEFER_DELAY, 64'hffff, '1, "defer delay written with ones");
      pattern = 64'h5a5a_0000_0000_0000 | 64'(16'h1234 + p * 16'h1111);
      cfg_write(p, TABLE_PORT, REG_WEIGHTS, pattern);
      expect_read(p, TABLE_PORT, REG_WEIGHTS, pattern & 64'hffff, '1, "weights written");
      cfg_write(p, TABLE_PORT, REG_TAU, 64'(100 + p));
      expect_read(p, TABLE_PORT, REG_TAU, 64'(100 + p), '1, "tau written");
      cfg_write(p, TABLE_PORT, REG_MAX_GRANT, 64'(7 + p));
      expect_read(p, TABLE_PORT, REG_MAX_GRANT, 64'(7 + p), '1, "maximum grant written");
      cfg_write(p, TABLE_PORT, REG_DEFER_DELAY, 64'(300 + p));
      expect_read(p, TABLE_PORT, REG_DEFER_DELAY, 64'(300 + p), '1, "defer delay written");
      cfg_write(p, TABLE_PORT, REG_STATUS, '1, STATUS_REFUSED);
      cfg_write(p, TABLE_PORT, REG_GRANTS, '1, STATUS_REFUSED);
      cfg_write(p, TABLE_PORT, REG_DEFERS, '1, STATUS_REFUSED);
      expect_read(p, TABLE_PORT, REG_GRANTS, 64'd0, '1, "grants after a refused write");
      expect_read(p, TABLE_PORT, REG_DEFERS, 64'd0, '1, "defers after a refused write");
      expect_read(p, TABLE_PORT, REG_STATUS, 64'd3, '1, "status after a refused write");
    end

    // flow table: a write changes only the configuration fields
    for (int p = 0; p < PORTS; p++) begin
      indices = '{0, 1, 255, 256, 510, 511};
      repeat (4) indices.push_back($urandom_range(FLOWS - 1));
      written.delete();
      foreach (indices[i]) begin
        pattern = {$urandom, $urandom};
        written[indices[i]] = pattern;
        cfg_write(p, TABLE_FLOW, indices[i], pattern);
      end
      foreach (written[f]) begin
        longint tat_error;
        cfg_read(p, TABLE_FLOW, f, data);
        check(data[21:2] == written[f][21:2],
              $sformatf("port %0d flow %0d: configuration fields read %05h, written %05h", p, f, data[21:2],
                        written[f][21:2]));
        check(data[1:0] == 0 && data[32:22] == 0 && data[43:33] == 1 && data[45:44] == 1,
              $sformatf("port %0d flow %0d: write changed state, backlog or the sweep's count of 1 tagged 1 (%016h)",
                        p, f, data));
        now_dut = core_cycle - model.origin;
        tat_error = signed_wrap(longint'(data[63:46]) - now_dut, 18);
        check(tat_error <= 8 && tat_error >= -40000,
              $sformatf("port %0d flow %0d: tat %0d is %0d cycles from now", p, f, data[63:46], tat_error));
      end
    end

    // bin and next tables, refused while the port runs
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, TABLE_PORT, REG_CONTROL, '1);
      expect_read(p, TABLE_PORT, REG_CONTROL, 64'd1, '1, "control written with ones");
      expect_read(p, TABLE_PORT, REG_STATUS, 64'd2, '1, "status of an enabled port");
      cfg_write(p, TABLE_BIN, 3, bin_word(1, 2, 3), STATUS_REFUSED);
      cfg_write(p, TABLE_NEXT, 3, 64'd4, STATUS_REFUSED);
      cfg_write(p, TABLE_PORT, REG_CONTROL, 64'd0);
      wait_stopped(p);
      indices = '{0, 3, bin_count - 1, bin_count, 2 * bin_count + 3, 4 * bin_count - 1};
      repeat (2) indices.push_back($urandom_range(4 * bin_count - 1));
      written.delete();
      foreach (indices[i]) begin
        pattern = {$urandom, $urandom};
        written[indices[i]] = pattern;
        cfg_write(p, TABLE_BIN, indices[i], pattern);
      end
      foreach (written[b])
        expect_read(p, TABLE_BIN, b, written[b] & 64'h0fff_ffff, '1, "bin word");
      foreach (written[b])
        cfg_write(p, TABLE_BIN, b, 64'd0);
      cfg_write(p, TABLE_PORT, REG_CONTROL, 64'd1);
      cfg_write(p, TABLE_BIN, 0, bin_word(5, 6, 7), STATUS_REFUSED);
      cfg_write(p, TABLE_PORT, REG_CONTROL, 64'd0);
      wait_stopped(p);
      expect_read(p, TABLE_BIN, 0, 64'd0, '1, "bin word after a refused write");
      indices = '{0, 3, 511};
      repeat (2) indices.push_back($urandom_range(FLOWS - 1));
      written.delete();
      foreach (indices[i]) begin
        pattern = {$urandom, $urandom};
        written[indices[i]] = pattern;
        cfg_write(p, TABLE_NEXT, indices[i], pattern);
      end
      foreach (written[n])
        expect_read(p, TABLE_NEXT, n, written[n] & 64'h1ff, '1, "next word");
    end

    // group table, buckets far enough ahead that no refresh moves them
    indices = '{0, 1, 127, 128, 254, 255};
    repeat (4) indices.push_back($urandom_range(GROUPS - 1));
    written.delete();
    foreach (indices[i]) begin
      now_dut = core_cycle - model.origin;
      pattern = {$urandom, $urandom};
      pattern[23:0] = 24'((now_dut + 100000) * 16) + 24'(pattern[3:0]);
      written[indices[i]] = pattern;
      cfg_write(TARGET_TOP, TABLE_GROUP, indices[i], pattern);
    end
    foreach (written[g])
      expect_read(TARGET_TOP, TABLE_GROUP, g, written[g] & 64'h00ff_ffff_ffff_ffff, '1, "group word");

    // top registers are read-only
    for (int r = 0; r < 4; r++)
      cfg_write(TARGET_TOP, TABLE_TOP, r, '1, STATUS_REFUSED);
    expect_read(TARGET_TOP, TABLE_TOP, TOP_STATUS, 64'd1, '1, "top status after a refused write");
    expect_read(TARGET_TOP, TABLE_TOP, TOP_CANDIDATES, 64'd0, '1, "top candidates after a refused write");

    // bad requests
    begin
      logic [31:0] words [$];
      int opcodes [$];
      opcodes = '{0, 3, 7, 15};
      foreach (opcodes[i]) begin
        words = '{request_header(opcodes[i], 0, TABLE_PORT, REG_CONTROL)};
        void'(cfg_post_words(words, STATUS_BAD));
      end
      for (int target = 5; target < 16; target += 5)
        void'(cfg_post_read(target, 0, 0, STATUS_BAD));
      void'(cfg_post_read(1, 4, 0, STATUS_BAD));
      void'(cfg_post_read(2, 15, 0, STATUS_BAD));
      void'(cfg_post_read(TARGET_TOP, 2, 0, STATUS_BAD));
      void'(cfg_post_read(TARGET_TOP, 15, 0, STATUS_BAD));
      void'(cfg_post_read(0, TABLE_FLOW, 512, STATUS_BAD));
      void'(cfg_post_read(1, TABLE_BIN, 4 * bin_count, STATUS_BAD));
      void'(cfg_post_read(2, TABLE_NEXT, 512, STATUS_BAD));
      void'(cfg_post_read(3, TABLE_PORT, 8, STATUS_BAD));
      void'(cfg_post_read(TARGET_TOP, TABLE_GROUP, 256, STATUS_BAD));
      void'(cfg_post_read(TARGET_TOP, TABLE_TOP, 4, STATUS_BAD));
      void'(cfg_post_read(0, TABLE_FLOW, 16'hffff, STATUS_BAD));
      void'(cfg_post_write(TARGET_TOP, TABLE_GROUP, 256, 64'd0, STATUS_BAD));
      void'(cfg_post_write(0, TABLE_PORT, 9, 64'd0, STATUS_BAD));

      // wrong lengths, each followed by a good request
      words = '{request_header(OP_WRITE, 0, TABLE_PORT, REG_TAU)};
      void'(cfg_post_words(words, STATUS_BAD));
      void'(cfg_post_read(0, TABLE_PORT, REG_TAU, STATUS_DONE));
      words = '{request_header(OP_WRITE, 0, TABLE_PORT, REG_TAU), 32'd55};
      void'(cfg_post_words(words, STATUS_BAD));
      void'(cfg_post_read(0, TABLE_PORT, REG_TAU, STATUS_DONE));
      words = '{request_header(OP_WRITE, 1, TABLE_PORT, REG_TAU), 32'd66, 32'd0, 32'd0};
      void'(cfg_post_words(words, STATUS_BAD));
      void'(cfg_post_read(1, TABLE_PORT, REG_TAU, STATUS_DONE));
      words = '{request_header(OP_READ, 2, TABLE_PORT, REG_TAU), 32'd77};
      void'(cfg_post_words(words, STATUS_BAD));
      void'(cfg_post_read(2, TABLE_PORT, REG_TAU, STATUS_DONE));
      words = '{request_header(OP_READ, 3, TABLE_PORT, REG_TAU), 32'd88, 32'd0};
      void'(cfg_post_words(words, STATUS_BAD));
      id = cfg_post_read(3, TABLE_PORT, REG_TAU, STATUS_DONE);
      cfg_drain();
    end
    for (int p = 0; p < PORTS; p++)
      expect_read(p, TABLE_PORT, REG_TAU, 64'(100 + p), '1, "tau after bad requests");
    expect_read(TARGET_TOP, TABLE_GROUP, 0, written[0] & 64'h00ff_ffff_ffff_ffff, '1,
                "group 0 after a write to group 256");
    cfg_gap_pct = 0;
    cfg_out_ready_pct = 100;
    first_frames();
  endtask

  // first frames after a core reset, with no pulse since the reset. a read of the frame register
  // returns the count as it stands after the edge that follows the one taking its header, and the
  // decoder takes a header every 7 cycles at most, so each frame end is bracketed by two reads 7 cycles
  // apart. the brackets hold the first frame to at most the short length and the second to at least
  // the long one, so that only the documented order passes
  task automatic first_frames();
    longint first_end;
    longint second_end;
    longint samples [$];
    int expected [$];
    int id [$];
    longint sample;
    longint low [2];
    longint high [2];

    check(sync_sampled_pon < 0, "frame length check: a pulse arrived since the core reset");
    first_end = model.origin + RESET_EDGES + FRAME_CYCLES;
    second_end = first_end + LONG_FRAME_CYCLES;
    samples = '{first_end - 7, first_end, second_end - 1, second_end + 6};
    expected = '{0, 1, 1, 2};
    check(core_cycle < samples[0] - READ_SAMPLE_EDGES - 16, "frame length check: run too long to place the reads");
    foreach (samples[i]) begin
      // a header pushed after edge k is presented from edge k + 1 and taken at edge k + 2
      while (core_cycle < samples[i] - READ_SAMPLE_EDGES - 2)
        @(negedge clk_core);
      id.push_back(cfg_post_read(TARGET_TOP, TABLE_TOP, TOP_FRAME, STATUS_DONE));
      @(negedge clk_core);
    end
    cfg_drain();

    low = '{0, 0};
    high = '{NEVER, NEVER};
    foreach (id[i]) begin
      sample = cfg_header_accept_time[id[i]] + 1 + READ_SAMPLE_EDGES - model.origin;
      check(sample == samples[i] - model.origin,
            $sformatf("frame length check: read %0d sampled at edge %0d after the reset, placed for %0d", i, sample,
                      samples[i] - model.origin));
      check(rsp_data[id[i]][8:0] == 9'(expected[i]),
            $sformatf("frame length check: frame %0d at edge %0d after the core reset, expected %0d",
                      rsp_data[id[i]][8:0], sample, expected[i]));
      for (int n = 0; n < 2; n++)
        if (rsp_data[id[i]][8:0] > n && sample < high[n])
          high[n] = sample;
        else if (rsp_data[id[i]][8:0] <= n && sample >= low[n])
          low[n] = sample + 1;
    end
    $display("INFO frame 1 from an edge in %0d to %0d, frame 2 from an edge in %0d to %0d after the core reset",
             low[0], high[0], low[1], high[1]);
    $display("INFO first frame %0d to %0d cycles, second frame %0d to %0d cycles", low[0] - RESET_EDGES,
             high[0] - RESET_EDGES, low[1] - high[0], high[1] - low[0]);
  endtask

  task automatic run_reset_core();
    int flows [$];
    int expected [$];
    longint released;
    logic [63:0] flow_before [PORTS];
    logic [63:0] group_before;
    logic [63:0] data;
    int id_first;
    longint first_ready;

    cycle_limit = 40000;
    power_up();
    configure_group(0, 0, 0);
    configure_group(1, 200, 160);
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 32'h2121, 0, 1, 256);
      for (int f = 0; f < 32; f++)
        configure_flow(p, f, f % CLASSES, f % 2, 100);
      configure_flow(p, 100 + p, 0, 0, 0);
    end
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);
    for (int f = 0; f < 32; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, 30);
    wait_reports_sent();
    for (int p = 0; p < PORTS; p++)
      cfg_read(p, TABLE_FLOW, 5, flow_before[p]);
    cfg_read(TARGET_TOP, TABLE_GROUP, 1, group_before);
    core_wait(400);
    for (int p = 0; p < PORTS; p++)
      check(grants_seen[p] > 50, $sformatf("port %0d not busy before the core reset", p));

    // reset in mid-traffic, with a request and a report waiting for the first ready cycle
    @(negedge clk_core);
    rst_core_n = 0;
    link_reset = 1;
    core_wait(6);
    link_quiet = 1;
    cfg_flush = 1;
    core_wait(2);
    id_first = cfg_post_read(TARGET_TOP, TABLE_TOP, TOP_STATUS, STATUS_DONE);
    for (int p = 0; p < PORTS; p++)
      send_report(p, 100 + p, 5);
    core_wait(10);
    @(negedge clk_core);
    rst_core_n = 1;
    released = core_cycle;
    model.core_reset(core_cycle);
    mark_quanta();
    clear_frame_statistics();
    while (!cfg_in_ready && core_cycle < released + 4000) begin
      @(posedge clk_core);
      for (int p = 0; p < PORTS; p++)
        check(!report_ready[p], $sformatf("port %0d report_ready high during the sweep", p));
    end
    first_ready = core_cycle;
    $display("INFO sweep after the core reset ended after %0d core cycles", core_cycle - released);
    check(cfg_in_ready, "cfg_in_ready still low 4,000 cycles after the core reset");
    cfg_wait(id_first);
    check(cfg_header_accept_time.exists(id_first) && cfg_header_accept_time[id_first] == first_ready,
          "request waiting through the core reset not taken in the first ready cycle");
    check(rsp_done[id_first] && rsp_data[id_first] == 64'd1,
          $sformatf("request taken in the first cycle after the sweep read status %0d", rsp_data[id_first]));
    link_reset = 0;

    // ports come out disabled with their registers at reset values, configuration kept
    for (int p = 0; p < PORTS; p++) begin
      expect_read(p, TABLE_PORT, REG_CONTROL, 64'd0, '1, "control after the core reset");
      expect_read(p, TABLE_PORT, REG_WEIGHTS, 64'h1111, '1, "weights after the core reset");
      expect_read(p, TABLE_PORT, REG_MAX_GRANT, 64'd1215, '1, "maximum grant after the core reset");
      expect_read(p, TABLE_PORT, REG_GRANTS, 64'd0, '1, "grants after the core reset");
      cfg_read(p, TABLE_FLOW, 5, data);
      check(data[21:2] == flow_before[p][21:2], $sformatf("port %0d flow 5 lost its configuration in the reset", p));
      check(data[1:0] == 0 && data[32:22] == 0 && data[43:33] == 1 && data[45:44] == 1,
            $sformatf("port %0d flow 5 not idle and empty with the sweep's count of 1 tagged 1 (%016h)", p, data));
    end
    cfg_read(TARGET_TOP, TABLE_GROUP, 1, data);
    check(data[55:24] == group_before[55:24], "group 1 lost its tau or interval in the core reset");
    probe_bins();
    link_quiet = 0;
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 32'h2121, 0, 1, 256);
      cfg_drain();
      enable_port(p, 1);
    end

    // The grants taken before the reset may still be unused at the ONU, so flows 0 to 15 report their 30
    // quanta again in frame 0. The sweep's count makes the port ignore these reports and the waiting one,
    // which the intake drops anyway, so nothing is granted until frame 3.
    for (int f = 0; f < 16; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, 30);
    wait_reports_sent();
    core_wait(600);
    for (int p = 0; p < PORTS; p++)
      check(grants_seen[p] == grants_at_reset[p],
            $sformatf("port %0d granted %0d times on reports judged while the sweep's count is fresh", p,
                      grants_seen[p] - grants_at_reset[p]));
    pass_sweep_hold();
    core_wait(32);
    calibrate_frames();

    // in frame 3 every grant of before the reset is used, so the reports give the rest of the 30
    for (int f = 0; f < 16; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, 30 - quanta_at_reset[p][f]);
    for (int p = 0; p < PORTS; p++)
      send_report(p, 100 + p, 5);
    wait_reports_sent();
    for (int p = 0; p < PORTS; p++) begin
      flows.delete();
      expected.delete();
      flows.push_back(100 + p);
      expected.push_back(quanta_at_reset[p][100 + p] + 5);
      for (int f = 0; f < 32; f++) begin
        flows.push_back(f);
        expected.push_back(f < 16 ? 30 : quanta_at_reset[p][f]);
      end
      reach_quanta(p, flows, expected, 10000);
    end
    settle_quanta(500);
  endtask

  function automatic void mark_quanta();
    for (int p = 0; p < PORTS; p++) begin
      grants_at_reset[p] = grants_seen[p];
      for (int f = 0; f < FLOWS; f++)
        quanta_at_reset[p][f] = model.flows[p][f].quanta;
    end
  endfunction

  task automatic run_reset_pon();
    int lost;
    longint counter;
    int flows [$];
    int expected [$];
    int id_during;

    cycle_limit = 40000;
    power_up();
    configure_group(0, 0, 0);
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 32'h1111, 0, 1, 256);
      for (int f = 0; f < 32; f++)
        configure_flow(p, f, f % CLASSES, 0, 100);
      configure_flow(p, 100 + p, 1, 0, 0);
    end
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);
    for (int f = 0; f < 32; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, 20);
    wait_reports_sent();
    core_wait(400);
    for (int p = 0; p < PORTS; p++)
      check(grants_seen[p] > 50, $sformatf("port %0d not busy before the framer reset", p));

    // reset the framer side alone, with a report waiting for the first ready cycle on ports 0 and 1, and
    // on ports 2 and 3 the link idle and a report presented in the first cycle that ready is seen high
    @(negedge clk_pon);
    rst_pon_n = 0;
    link_reset = 1;
    pon_wait(4);
    link_quiet = 1;
    for (int p = 0; p < 2; p++)
      send_report(p, 100 + p, 5);
    for (int p = 2; p < PORTS; p++) begin
      ready_word[p] = report_word(100 + p, 5);
      ready_word_pending[p] = 1;
    end
    id_during = cfg_post_read(0, TABLE_PORT, REG_TAU, STATUS_DONE);
    pon_wait(12);
    @(negedge clk_pon);
    link_quiet = 0;
    rst_pon_n = 1;
    for (int p = 0; p < PORTS; p++)
      ready_wait[p] = 1;
    for (int p = 0; p < PORTS; p++)
      model.grant_loss(p);
    cfg_wait(id_during);
    check(rsp_done[id_during], "configuration read during the framer reset not answered");
    pon_wait(8);
    link_reset = 0;

    // the word held through the reset is dropped, and a report whose valid rises after ready is taken
    for (int p = 0; p < PORTS; p++) begin
      flows = '{100 + p};
      expected = '{p < 2 ? 0 : 5};
      reach_quanta(p, flows, expected, p < 2 ? 0 : 400);
    end
    settle_quanta(400);
    for (int p = 2; p < PORTS; p++)
      check(ready_seen_pon[p] >= 0 && report_accept_pon[p][100 + p] == ready_seen_pon[p] + 2,
            $sformatf("port %0d: report presented when ready was seen at framer cycle %0d taken at %0d", p,
                      ready_seen_pon[p], report_accept_pon[p][100 + p]));
    for (int p = 0; p < 2; p++)
      send_report(p, 100 + p, 5);
    for (int p = 0; p < 2; p++) begin
      flows = '{100 + p};
      expected = '{5};
      expect_quanta(p, flows, expected, 4000, 0);
    end

    // queued flows are granted afterwards, short at most by the grants lost in the FIFO
    for (int p = 0; p < PORTS; p++) begin
      longint deadline;
      deadline = core_cycle + 20000;
      do begin
        lost = 0;
        for (int f = 0; f < 32; f++)
          lost += 20 - flow_quanta(p, f);
        if (lost > 10)
          core_wait(200);
      end while (lost > 10 && core_cycle < deadline);
      core_wait(300);
      check(lost <= 10, $sformatf("port %0d: %0d quanta of queued flows never granted after the framer reset",
                                  p, lost));
      $display("INFO port %0d lost %0d grants in the framer reset", p, lost);
      read_counter(p, REG_GRANTS, counter);
      check(counter >= grants_seen[p] && counter <= grants_seen[p] + 10,
            $sformatf("port %0d counts %0d grants sent, %0d seen", p, counter, grants_seen[p]));
    end
  endtask

  task automatic run_defer();
    int flows [$];
    int expected [$];
    longint base_grants [PORTS];
    longint base_defers [PORTS];
    longint base_candidates;
    longint base_top_defers;
    longint counter;
    longint sum_grants;
    longint sum_defers;
    longint top_defers;
    longint posted;
    longint answered;
    longint block_until;
    longint now_dut;
    logic [63:0] word;
    logic [63:0] data;
    int id;

    cycle_limit = 40000;
    power_up();
    configure_group(5, 0, 384);
    configure_group(6, 0, 0);
    configure_group(7, 1000, 1);
    configure_group(8, 0, 0);
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 32'h1111, 0, 1, 200);
      for (int f = 0; f < 4; f++)
        configure_flow(p, f, f % CLASSES, 5, 0);
      for (int f = 4; f < 8; f++)
        configure_flow(p, f, f % CLASSES, 6, 40);
      for (int f = 20; f < 24; f++)
        configure_flow(p, f, f % CLASSES, 7, 0);
      for (int f = 24; f < 26; f++)
        configure_flow(p, f, f % CLASSES, 8, 0);
    end
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, REG_GRANTS, base_grants[p]);
      read_counter(p, REG_DEFERS, base_defers[p]);
    end
    read_counter(TARGET_TOP, TOP_CANDIDATES, base_candidates);
    read_counter(TARGET_TOP, TOP_DEFERS, base_top_defers);
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);

    // group 5 at 24 cycles a quantum shared by four ports, group 6 unlimited
    for (int f = 0; f < 8; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, f < 4 ? 10 : 30);
    wait_reports_sent();

    // realignments, some moving the frame phase backwards, one inside the first cycles of a frame
    core_wait(800);
    frame_sync();
    core_wait(150);
    frame_sync();
    core_wait(1200);
    frame_sync();
    core_wait(40);
    frame_sync();
    core_wait(8);
    frame_sync();
    for (int p = 0; p < PORTS; p++) begin
      flows.delete();
      expected.delete();
      for (int f = 0; f < 8; f++) begin
        flows.push_back(f);
        expected.push_back(f < 4 ? 10 : 30);
      end
      reach_quanta(p, flows, expected, 20000);
    end
    settle_quanta(100);
    check(model.groups[5].grants == 160, $sformatf("group 5 passed %0d quanta, expected 160",
                                                  model.groups[5].grants));

    // counters agree with the grants seen
    cfg_drain();
    sum_grants = 0;
    sum_defers = 0;
    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, REG_GRANTS, counter);
      check(counter - base_grants[p] == grants_seen[p],
            $sformatf("port %0d counts %0d grants, %0d seen", p, counter - base_grants[p], grants_seen[p]));
      sum_grants += counter - base_grants[p];
      read_counter(p, REG_DEFERS, counter);
      sum_defers += counter - base_defers[p];
    end
    read_counter(TARGET_TOP, TOP_DEFERS, top_defers);
    top_defers -= base_top_defers;
    read_counter(TARGET_TOP, TOP_CANDIDATES, counter);
    check(top_defers > 0, "no candidate deferred by a group at 24 cycles a quantum");
    check(sum_defers == top_defers, $sformatf("ports count %0d defers, top %0d", sum_defers, top_defers));
    check(counter - base_candidates == sum_grants + top_defers,
          $sformatf("top counts %0d candidates, %0d grants and %0d defers", counter - base_candidates,
                    sum_grants, top_defers));
    $display("INFO %0d grants, %0d defers", sum_grants, top_defers);

    // group bucket written under full load, candidates of that group on every port
    for (int f = 20; f < 26; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, BACKLOG_MAX);
    wait_reports_sent();
    core_wait(300);
    posted = core_cycle;
    check(model.groups[7].last_grant_time > posted - 100, "no group 7 grant just before its bucket write");
    now_dut = core_cycle - model.origin;
    word = group_word((now_dut + 1500) * 16, 100, 1);
    id = cfg_post_write(TARGET_TOP, TABLE_GROUP, 7, word, STATUS_DONE);
    cfg_wait(id);
    answered = rsp_time[id];
    block_until = posted + 1500 - 100 - GROUP_SLACK;
    model.groups[7].forbid_from = answered + 8;
    model.groups[7].forbid_until = block_until;
    model.groups[7].interval16 = 0;
    core_wait(400);
    cfg_read(TARGET_TOP, TABLE_GROUP, 7, data);
    check(data == word, $sformatf("group 7 read %016h after writing %016h under load", data, word));
    while (core_cycle < block_until + 2000 && model.groups[7].last_grant_time < block_until)
      core_wait(16);
    check(model.groups[7].last_grant_time >= block_until, "group 7 never passed again after its bucket came due");

    // group reads under full load, each taking a shaper cycle from whichever port's slot comes next;
    // a decision that loses its slot sends no candidate, so it is neither a grant nor a defer
    for (int k = 0; k < 32; k++) begin
      core_wait($urandom_range(40, 3));
      cfg_read(TARGET_TOP, TABLE_GROUP, $urandom_range(GROUPS - 1), data);
    end
    for (int p = 0; p < PORTS; p++)
      void'(cfg_post_write(p, TABLE_PORT, REG_CONTROL, 64'd0, STATUS_DONE));
    cfg_drain();
    for (int p = 0; p < PORTS; p++)
      wait_stopped(p);
    core_wait(100);
    sum_grants = 0;
    sum_defers = 0;
    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, REG_GRANTS, counter);
      check(counter - base_grants[p] == grants_seen[p],
            $sformatf("port %0d counts %0d grants after the group reads, %0d seen", p, counter - base_grants[p],
                      grants_seen[p]));
      sum_grants += counter - base_grants[p];
      read_counter(p, REG_DEFERS, counter);
      sum_defers += counter - base_defers[p];
    end
    read_counter(TARGET_TOP, TOP_DEFERS, top_defers);
    top_defers -= base_top_defers;
    read_counter(TARGET_TOP, TOP_CANDIDATES, counter);
    check(sum_defers == top_defers, $sformatf("after the group reads, ports count %0d defers, top %0d", sum_defers,
                                              top_defers));
    check(counter - base_candidates == sum_grants + top_defers,
          $sformatf("after the group reads, top counts %0d candidates, %0d grants and %0d defers",
                    counter - base_candidates, sum_grants, top_defers));
  endtask

  task automatic run_one_bin();
    int flows [$];
    int expected [$];
    longint counter;
    int backlogs [3];

    cycle_limit = SPREAD_END + 4000;
    power_up();
    configure_group(0, 0, 0);
    configure_group(1, 0, 0);
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 32'h1111, 0, 1, 512);
      for (int f = 0; f < ONE_BIN_FLOWS; f++)
        configure_flow(p, f, 0, 0, 0);
      for (int f = 300; f < 303; f++)
        configure_flow(p, f, 1, 1, 0);
    end
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();

    // every flow of a port in one bin of one class, grants held back
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = 1;
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);
    for (int f = 0; f < ONE_BIN_FLOWS; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, p < 2 ? 1 : 3);
    wait_reports_sent();
    core_wait(200);
    for (int p = 0; p < PORTS; p++) begin
      check(grants_seen[p] == 0, $sformatf("port %0d took grants with grant_ready low", p));
      ready_mode[p] = 2;
      ready_pct[p] = 70;
    end
    for (int p = 0; p < PORTS; p++) begin
      flows.delete();
      expected.delete();
      for (int f = 0; f < ONE_BIN_FLOWS; f++) begin
        flows.push_back(f);
        expected.push_back(p < 2 ? 1 : 3);
      end
      reach_quanta(p, flows, expected, 5000);
    end
    settle_quanta(100);
    for (int p = 0; p < PORTS; p++) begin
      read_counter(p, REG_GRANTS, counter);
      check(counter == grants_seen[p], $sformatf("port %0d counts %0d grants, %0d seen", p, counter,
                                                 grants_seen[p]));
    end

    // grants larger than the frame room, frames filled, grant_ready toggling
    backlogs = '{1000, 700, 300};
    for (int p = 0; p < PORTS; p++) begin
      void'(cfg_post_write(p, TABLE_PORT, REG_MAX_GRANT, 64'd1215, STATUS_DONE));
      model.max_grant[p] = 1215;
      ready_pct[p] = 50;
    end
    cfg_drain();
    frame_sync();
    core_wait(32);
    clip_check = 1;
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < 3; f++) begin
        clip_remaining[p][300 + f] = backlogs[f];
        send_report(p, 300 + f, backlogs[f]);
      end
    wait_reports_sent();
    for (int k = 0; k < 3; k++) begin
      core_wait(400);
      for (int p = 0; p < PORTS; p++)
        ready_mode[p] = 1;
      core_wait(200);
      for (int p = 0; p < PORTS; p++)
        ready_mode[p] = 2;
      core_wait(400);
      frame_sync();
    end
    for (int p = 0; p < PORTS; p++) begin
      flows.delete();
      expected.delete();
      for (int f = 0; f < 3; f++) begin
        flows.push_back(300 + f);
        expected.push_back(backlogs[f]);
      end
      reach_quanta(p, flows, expected, 10000);
    end
    settle_quanta(100);
    clip_check = 0;
    run_spread(SPREAD_END);
  endtask

  // flows of every class on every port whose deadlines walk through every bin of their class until
  // the time base has passed the last bin, with the grant links held now and then so that several
  // bins are eligible at once and the window of eligible bins wraps past the last bin
  task automatic run_spread(longint end_time);
    longint width;
    longint released [PORTS];
    longint now_dut;
    longint next_hold;
    longint hold_until;
    bit late [PORTS][FLOWS];
    longint phase_start;
    int intervals [PORTS][2];

    width = longint'(1) << model.bin_shift;

    // on ports 0 and 1 the fast flows' grants of three quanta come one cycle less than a bin width apart, so
    // that their deadlines step through the bins one at a time with either bin setting. ports 2 and 3 keep 341
    // cycles, which with 128 bins steps two bins a grant, so that the ports differ in where the holds fall
    for (int p = 0; p < PORTS; p++) begin
      intervals[p][0] = (p < 2) ? int'((width - 1) / SPREAD_GRANT) : SPREAD_FAST_INTERVAL;
      intervals[p][1] = SPREAD_SLOW_INTERVAL;
    end

    cycle_limit = end_time + model.origin + 4000;
    configure_group(SPREAD_GROUP, 0, 0);
    configure_group(SPREAD_FAR_GROUP, 0, 1, SPREAD_FAR_CLOSED);
    configure_group(SPREAD_LATE_GROUP, 0, 1, SPREAD_LATE_START + 11000 - (core_cycle - model.origin));
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 32'h1213, 0, SPREAD_GRANT, SPREAD_FAR_DELAY);
      for (int c = 0; c < CLASSES; c++) begin
        for (int k = 0; k < 2; k++)
          configure_flow(p, SPREAD_FLOW + 2 * c + k, c, SPREAD_GROUP, intervals[p][k]);
        configure_flow(p, SPREAD_FAR_FLOW + c, c, SPREAD_FAR_GROUP, 0);
        configure_flow(p, SPREAD_LATE_FLOW + c, c, SPREAD_LATE_GROUP, 0);
      end
    end
    cfg_drain();
    core_wait(256);
    phase_start = core_cycle;
    for (int p = 0; p < PORTS; p++) begin
      released[p] = core_cycle;
      for (int f = SPREAD_FLOW; f < SPREAD_FLOW + 2 * CLASSES; f++) begin
        late[p][f] = 0;
        send_report(p, f, BACKLOG_MAX);
      end
    end

    // a flow whose bin turned eligible is granted within a few decisions, so the time between two
    // of its grants is at most its interval times the grant size, plus the bin width by which the
    // earlier one may have come early, except while its link is held
    // one flow of each class deferred by a group closed for its first pass, so that it waits in a bin
    // the defer delay ahead and must be granted from that bin's slot on, neither earlier nor deferred
    // again; the classes are reported a few slots apart
    // a second such flow of each class, deferred once the time base has passed half the bins, waits
    // in a bin of the next turn, behind the service pointer, while its group is open
    fork
      for (int c = 0; c < 2 * CLASSES; c++) begin
        while ((c == CLASSES && core_cycle - model.origin < SPREAD_LATE_START) ||
               (core_cycle - model.origin) % SPREAD_HOLD_PERIOD < 1600 ||
               (core_cycle - model.origin) % SPREAD_HOLD_PERIOD > 5500)
          core_wait(16);
        for (int p = 0; p < PORTS; p++)
          send_report(p, (c < CLASSES) ? SPREAD_FAR_FLOW + c : SPREAD_LATE_FLOW + c - CLASSES, 1);
        core_wait(SPREAD_FAR_STEP);
      end
    join_none

    next_hold = SPREAD_HOLD_PERIOD * ((core_cycle - model.origin) / SPREAD_HOLD_PERIOD) + SPREAD_HOLD_PERIOD - 1300;
    hold_until = -1;
    while (core_cycle - model.origin < end_time) begin
      core_wait(32);
      now_dut = core_cycle - model.origin;
      if (hold_until < 0 && now_dut >= next_hold) begin
        hold_until = now_dut + SPREAD_HOLD;
        next_hold += SPREAD_HOLD_PERIOD;
        for (int p = 0; p < PORTS; p++)
          ready_mode[p] = 1;
      end else if (hold_until >= 0 && now_dut >= hold_until) begin
        hold_until = -1;
        for (int p = 0; p < PORTS; p++) begin
          ready_mode[p] = 0;
          released[p] = core_cycle;
        end
      end
      if (hold_until >= 0)
        continue;
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CLASSES; c++)
          for (int k = 0; k < 2; k++) begin
            int f;
            longint since;
            f = SPREAD_FLOW + 2 * c + k;
            since = model.flows[p][f].last_grant_time;
            if (since < released[p])
              since = released[p];
            if (!late[p][f] && core_cycle - since > intervals[p][k] * SPREAD_GRANT + width + SPREAD_SLACK) begin
              late[p][f] = 1;
              fail($sformatf("port %0d flow %0d (class %0d, interval %0d) not granted for %0d cycles", p, f, c,
                             intervals[p][k], core_cycle - since));
            end
          end
    end
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = 0;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2 * CLASSES; k++) begin
        int f;
        longint accepted;
        longint early;
        longint late_by;
        bit due;
        f = (k < CLASSES) ? SPREAD_FAR_FLOW + k : SPREAD_LATE_FLOW + k - CLASSES;
        accepted = report_accept_time[p][f];
        early = accepted + SPREAD_FAR_DELAY - width;
        late_by = accepted + SPREAD_FAR_DELAY + 200 + SPREAD_SLACK;
        due = core_cycle > late_by;
        check(accepted >= 0 && (flow_quanta(p, f) == due) &&
              (!due || (model.flows[p][f].last_grant_time >= early && model.flows[p][f].last_grant_time <= late_by)),
              $sformatf("port %0d flow %0d (class %0d) deferred at about cycle %0d: %0d quanta, the last seen at %0d, expected %0d between %0d and %0d",
                        p, f, k % CLASSES, accepted, flow_quanta(p, f), model.flows[p][f].last_grant_time, due,
                        early, late_by));
      end
    $display("INFO spread flows granted from cycle %0d to %0d, time base at %0d", phase_start, core_cycle,
             core_cycle - model.origin);
  endtask

  localparam int STORM_FRAME = 150;
  localparam int STORM_WAIT = 800;

  task automatic wait_flow_quiet(int p, int flow, longint quiet);
    longint deadline;
    deadline = core_cycle + 20000;
    while (core_cycle - model.flows[p][flow].last_grant_time < quiet && core_cycle < deadline)
      core_wait(16);
  endtask

  task automatic run_meetings();
    int flows [$];
    int expected [$];
    int port_flow [PORTS];
    int final_report [PORTS];
    longint storm_start;
    longint storm_end;
    logic [63:0] data;
    int config_toggle [PORTS];
    int landed;
    longint next_sync;

    cycle_limit = 40000;
    power_up();
    for (int g = 0; g < 12; g++)
      configure_group(g, 0, 0);
    setup_port(0, 32'h1111, 0, 1, 512);
    setup_port(1, 32'h1111, 0, 8, 512);
    setup_port(2, 32'h1111, 0, 1, 512);
    setup_port(3, 32'h1111, 0, 2, 512);
    configure_flow(0, 10, 0, 0, 0);
    configure_flow(1, 20, 0, 0, 0);
    configure_flow(2, 30, 0, 10, 0);
    configure_flow(3, 40, 0, 10, 0);
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);

    // an unchanged queue reported again before its grants are used, then once the current frame is
    // two past the frame of its grants; frame syncs come here faster than a refresh visits a flow,
    // so every report is placed where the tag rule at the report alone gives the answer
    send_report(0, 10, 10);
    send_report(0, 10, 10);
    send_report(0, 10, 10);
    flows = '{10};
    expected = '{10};
    expect_quanta(0, flows, expected, 2000, 300);
    send_report(0, 10, 10);
    core_wait(400);
    check(flow_quanta(0, 10) == 10, $sformatf("port 0 flow 10 granted %0d quanta for an unchanged report of 10",
                                              flow_quanta(0, 10)));
    repeat (3) begin
      frame_sync();
      core_wait(100);
    end
    send_report(0, 10, 10);
    expected = '{20};
    expect_quanta(0, flows, expected, 2000, 300);

    // A report of zero to a flow in flight for its first grant, at three phases. It lands only while the
    // count is zero or stale, so each round starts three frames after the grants before it. A report that
    // lands leaves the candidate in flight (at most 8 quanta), and one judged after that verdict is ignored.
    landed = 0;
    for (int k = 0; k < 3; k++) begin
      int granted;
      int granted_before;
      repeat (3) begin
        frame_sync();
        core_wait(100);
      end
      granted_before = flow_quanta(1, 20);
      send_report(1, 20, 400);
      pon_wait(2 + 6 * k);
      send_report(1, 20, 0);
      wait_reports_sent();
      core_wait(100);
      wait_flow_quiet(1, 20, 200);
      granted = flow_quanta(1, 20) - granted_before;
      check(granted <= 8 || granted == 400,
            $sformatf("port 1 flow 20 granted %0d quanta of a report of 400 followed by one of zero", granted));
      if (granted <= 8)
        landed++;
      $display("INFO port 1 flow 20 granted %0d quanta before a report of zero", granted);
    end
    check(landed > 0, "port 1 flow 20: no report of zero met a verdict in flight");
    repeat (3) begin
      frame_sync();
      core_wait(100);
    end
    begin
      int granted_before;
      granted_before = flow_quanta(1, 20);
      send_report(1, 20, 16);
      flows = '{20};
      expected = '{granted_before + 16};
      expect_quanta(1, flows, expected, 2000, 300);
    end

    // Reports and configuration writes meeting dequeues and verdicts of one busy flow, whose ONU reports a
    // queue of 50 quanta. A report lands only while the count is zero or stale, so a pulse starts a frame
    // every 150 cycles, and a flow may wait three such frames and a report's way through for its next grant.
    frame_sync();
    core_wait(64);
    calibrate_frames();
    port_flow[2] = 30;
    port_flow[3] = 40;
    for (int p = 2; p < 4; p++) begin
      send_report(p, port_flow[p], 50);
      config_toggle[p] = 0;
    end
    storm_start = core_cycle;
    storm_end = core_cycle + 3000;
    next_sync = core_cycle + STORM_FRAME;
    while (core_cycle < storm_end) begin
      core_wait(4 + $urandom_range(20));
      if (core_cycle >= next_sync) begin
        frame_sync();
        next_sync = core_cycle + STORM_FRAME;
      end
      for (int p = 2; p < 4; p++) begin
        if (report_queue[p].size() == 0 && $urandom_range(1))
          send_report(p, port_flow[p], 50);
        if (cfg_pending_id.size() == 0 && $urandom_range(3) == 0) begin
          config_toggle[p] ^= 1;
          configure_flow(p, port_flow[p], config_toggle[p], 10 + config_toggle[p], 0);
        end
        check(core_cycle - storm_start < STORM_WAIT || core_cycle - model.flows[p][port_flow[p]].last_grant_time < STORM_WAIT,
              $sformatf("port %0d flow %0d not granted for %0d cycles while its ONU reports 50 quanta", p,
                        port_flow[p], STORM_WAIT));
      end
    end
    cfg_drain();
    wait_reports_sent();
    for (int p = 2; p < 4; p++)
      wait_flow_quiet(p, port_flow[p], 300);
    repeat (3) begin
      frame_sync();
      core_wait(100);
    end
    for (int p = 2; p < 4; p++) begin
      final_report[p] = flow_quanta(p, port_flow[p]) + 50;
      send_report(p, port_flow[p], 50);
    end
    wait_reports_sent();
    for (int p = 2; p < 4; p++) begin
      flows = '{port_flow[p]};
      expected = '{final_report[p]};
      expect_quanta(p, flows, expected, 3000, 600);
      cfg_read(p, TABLE_FLOW, port_flow[p], data);
      check(data[21:2] == flow_config_word(config_toggle[p], 10 + config_toggle[p], 0) >> 2,
            $sformatf("port %0d flow %0d configuration read %05h after the last write", p, port_flow[p],
                      data[21:2]));
      check(data[1:0] == 0, $sformatf("port %0d flow %0d not idle at the end (state %0d)", p, port_flow[p],
                                      data[1:0]));
    end
  endtask

  // port 1 stopped: every owed flow of its two classes in exactly one list, and no other flow
  function automatic bit stop_owed(int flow);
    if (flow < 32)
      return flow_quanta(1, flow) < 20;
    return flow >= 40 && flow < 44 && report_accept_time[1][flow] >= 0 && flow_quanta(1, flow) < 3;
  endfunction

  task automatic walk_stopped_bins(int bin_count, output int occupied_bin);
    logic [63:0] data;
    int queued;
    int counted;
    queued = 0;
    for (int f = 0; f < 44; f++)
      if (stop_owed(f))
        queued++;
    counted = 0;
    occupied_bin = -1;
    for (int b = 0; b < 2 * bin_count; b++) begin
      cfg_read(1, TABLE_BIN, b, data);
      if (data[27:18] != 0) begin
        int walk;
        int steps;
        logic [63:0] link;
        counted += data[27:18];
        if (occupied_bin < 0)
          occupied_bin = b;
        walk = data[8:0];
        steps = 1;
        while (walk != data[17:9] && steps <= data[27:18]) begin
          check(stop_owed(walk), $sformatf("bin %0d holds flow %0d, which is owed nothing", b, walk));
          cfg_read(1, TABLE_NEXT, walk, link);
          walk = link[8:0];
          steps++;
        end
        check(stop_owed(walk), $sformatf("bin %0d ends with flow %0d, which is owed nothing", b, walk));
        check(steps == data[27:18], $sformatf("bin %0d counts %0d flows, its list has %0d", b, data[27:18],
                                              steps));
      end
    end
    check(counted == queued, $sformatf("bins of the stopped port hold %0d flows, %0d are owed quanta", counted,
                                       queued));
  endtask

  // chain and walk of the stop run
  function automatic int chain_length();
    return 2 * (bins_per_class() / 16) - 1;
  endfunction

  function automatic int chain_flow(int class_index, int position);
    return CHAIN_FLOW + 16 * class_index + position;
  endfunction

  // two neighbouring bins in each group of 16 bins after the first, at an offset that differs by class
  function automatic int chain_bin(int class_index, int position);
    return 16 * ((position + 1) / 2) + 4 + 2 * class_index + (position + 1) % 2;
  endfunction

  function automatic int walk_flow(int class_index, int bin);
    return FLOWS - CLASSES * bins_per_class() + class_index * bins_per_class() + bin;
  endfunction

  function automatic int refill_flow(int class_index, int position);
    return REFILL_FLOW + REFILL_COUNT * class_index + position;
  endfunction

  int collected_bins [PORTS][CLASSES][$];

  // the bins from the slot of the first report to the slot of now hold every reported flow, and the first
  // occupied bin of each class is where its service pointer stays while the port is stopped
  task automatic find_collected(int p, longint from_slot, int reported, output longint first_slot [CLASSES],
                                output longint to_slot);
    logic [63:0] data;
    int bin_count;
    int counted;
    bin_count = bins_per_class();
    to_slot = (core_cycle - model.origin) >> model.bin_shift;
    counted = 0;
    for (int c = 0; c < CLASSES; c++) begin
      first_slot[c] = -1;
      collected_bins[p][c].delete();
      for (longint s = from_slot; s <= to_slot; s++) begin
        cfg_read(p, TABLE_BIN, c * bin_count + int'(s % bin_count), data);
        counted += data[27:18];
        if (data[27:18] != 0)
          collected_bins[p][c].push_back(int'(s % bin_count));
        if (data[27:18] != 0 && first_slot[c] < 0)
          first_slot[c] = s;
      end
      check(first_slot[c] >= 0, $sformatf("port %0d class %0d: no bin holds its reported flows", p, c));
    end
    check(counted == reported, $sformatf("port %0d: the bins of slots %0d to %0d hold %0d flows, %0d were reported",
                                         p, from_slot, to_slot, counted, reported));
  endtask

  // the flows of a port report into a group that defers every candidate, with no defer delay, so each keeps
  // returning to the bin of now; the port is then stopped with every flow in a bin
  task automatic collect_flows(int p, int members [$], output longint first_slot [CLASSES], output longint to_slot);
    longint from_slot;
    from_slot = (core_cycle - model.origin) >> model.bin_shift;
    enable_port(p, 1);
    grant_forbid_from[p] = core_cycle;
    grant_forbid_until[p] = NEVER;
    foreach (members[i])
      send_report(p, members[i], 1);
    wait_reports_sent();
    core_wait(64);
    cfg_write(p, TABLE_PORT, REG_CONTROL, 64'd0);
    wait_stopped(p);
    report_closed[p] = 1;
    find_collected(p, from_slot, members.size(), first_slot, to_slot);
  endtask

  // walk start, one flow in every bin
  task automatic start_walk(output longint enabled);
    int bin_count;
    bin_count = bins_per_class();
    for (int c = 0; c < CLASSES; c++)
      for (int b = 0; b < bin_count; b++)
        void'(cfg_post_write(WALK_PORT, TABLE_BIN, c * bin_count + b, bin_word(walk_flow(c, b), walk_flow(c, b), 1),
                             STATUS_DONE));
    configure_group(COLLECT_GROUP, 0, 0);
    cfg_drain();
    report_closed[WALK_PORT] = 0;
    grant_forbid_until[WALK_PORT] = core_cycle;
    enable_port(WALK_PORT, 1);
    enabled = core_cycle;
    $display("INFO port %0d: every bin written with one flow, enabled at cycle %0d", WALK_PORT, enabled);
  endtask

  // a bin stands for the first slot of its index from the service pointer on, so each flow of the walk is
  // granted in that slot, or at once after the enable when the slot had begun by then
  task automatic finish_walk(longint first_slot [CLASSES], longint enabled);
    int flows [$];
    int expected [$];
    longint opens [FLOWS];
    longint slack [FLOWS];
    longint latest;
    longint worst;
    int bin_count;
    int due;
    bin_count = bins_per_class();
    latest = 0;
    due = 0;
    for (int c = 0; c < CLASSES; c++)
      for (int b = 0; b < bin_count; b++) begin
        int f;
        longint slot;
        f = walk_flow(c, b);
        slot = first_slot[c] + (b - first_slot[c] % bin_count + bin_count) % bin_count;
        opens[f] = model.origin + (slot << model.bin_shift);
        if (opens[f] < enabled) begin
          opens[f] = enabled;
          due++;
        end
        if (opens[f] > latest)
          latest = opens[f];
        flows.push_back(f);
        expected.push_back(1);
      end

    // the flows whose slots had begun are due at once at the enable, one decision every four cycles
    foreach (flows[i])
      slack[flows[i]] = (opens[flows[i]] == enabled) ? WALK_SLACK + 4 * due : WALK_SLACK;
    reach_quanta(WALK_PORT, flows, expected, latest + WALK_SLACK + 4 * due - core_cycle);
    settle_quanta(100);
    worst = 0;
    foreach (flows[i]) begin
      longint seen;
      seen = model.flows[WALK_PORT][flows[i]].last_grant_time;
      check(flow_quanta(WALK_PORT, flows[i]) == 1 && seen >= opens[flows[i]] &&
            seen <= opens[flows[i]] + slack[flows[i]],
            $sformatf("port %0d flow %0d (class %0d bin %0d): %0d quanta, the last seen at %0d, expected one from %0d to %0d",
                      WALK_PORT, flows[i], i / bin_count, i % bin_count, flow_quanta(WALK_PORT, flows[i]), seen,
                      opens[flows[i]], opens[flows[i]] + slack[flows[i]]));
      if (seen - opens[flows[i]] > worst)
        worst = seen - opens[flows[i]];
    end
    $display("INFO port %0d: %0d flows of the walk granted, at most %0d cycles after their slot began", WALK_PORT,
             flows.size(), worst);
  endtask

  // port 2 stays stopped with each class's service pointer on the bin where its flows collected, until now
  // has passed the chain's last bin; one flow stays on the pointer's bin and the others go to two
  // neighbouring bins in each later group, so the pointer crosses into each group and then steps once within
  // it. the weights let each class run its whole chain in consecutive decisions
  task automatic run_chain(longint first_slot [CLASSES], longint last_slot);
    int flows [$];
    int expected [$];
    int bin_count;
    bin_count = bins_per_class();
    while (((core_cycle - model.origin) >> model.bin_shift) <= chain_bin(CLASSES - 1, chain_length() - 1))
      core_wait(64);
    for (int c = 0; c < CLASSES; c++)
      check(first_slot[c] < 16, $sformatf("port %0d class %0d collected in slot %0d, after the first group",
                                          CHAIN_PORT, c, first_slot[c]));

    // the pointer's bin is written first, so that the pointer stays on it
    for (int c = 0; c < CLASSES; c++)
      void'(cfg_post_write(CHAIN_PORT, TABLE_BIN, c * bin_count + int'(first_slot[c] % bin_count),
                           bin_word(chain_flow(c, 0), chain_flow(c, 0), 1), STATUS_DONE));
    for (int c = 0; c < CLASSES; c++) begin
      for (longint s = first_slot[c] + 1; s <= last_slot; s++)
        void'(cfg_post_write(CHAIN_PORT, TABLE_BIN, c * bin_count + int'(s % bin_count), 64'd0, STATUS_DONE));
      for (int i = 1; i < chain_length(); i++)
        void'(cfg_post_write(CHAIN_PORT, TABLE_BIN, c * bin_count + chain_bin(c, i),
                             bin_word(chain_flow(c, i), chain_flow(c, i), 1), STATUS_DONE));
    end
    void'(cfg_post_write(CHAIN_PORT, TABLE_PORT, REG_WEIGHTS, 64'hffff, STATUS_DONE));
    cfg_drain();
    report_closed[CHAIN_PORT] = 0;
    grant_forbid_until[CHAIN_PORT] = core_cycle;
    $display("INFO port %0d: chains written, enabled at cycle %0d with now in slot %0d", CHAIN_PORT, core_cycle,
             (core_cycle - model.origin) >> model.bin_shift);
    enable_port(CHAIN_PORT, 1);
    for (int c = 0; c < CLASSES; c++)
      for (int i = 0; i < chain_length(); i++) begin
        flows.push_back(chain_flow(c, i));
        expected.push_back(1);
      end
    expect_quanta(CHAIN_PORT, flows, expected, CHAIN_WAIT, 100);

    // within a class the flows leave in bin order
    for (int c = 0; c < CLASSES; c++)
      for (int i = 1; i < chain_length(); i++)
        check(model.flows[CHAIN_PORT][chain_flow(c, i)].last_grant_time >
              model.flows[CHAIN_PORT][chain_flow(c, i - 1)].last_grant_time,
              $sformatf("port %0d class %0d: the flow of bin %0d granted at %0d, not after the one before it at %0d",
                        CHAIN_PORT, c, chain_bin(c, i), model.flows[CHAIN_PORT][chain_flow(c, i)].last_grant_time,
                        model.flows[CHAIN_PORT][chain_flow(c, i - 1)].last_grant_time));
  endtask

  // the walk loads bits that its collection had already set in the bins where the walk port's flows
  // collected, so a load lost there would pass it. the refill flows of the chain port, left out of every
  // list by the chain, are written into those bins of the chain port once its chain has cleared their bits
  task automatic start_refill(output longint enabled);
    int bin_count;
    bin_count = bins_per_class();
    enable_port(CHAIN_PORT, 0);
    wait_stopped(CHAIN_PORT);
    for (int c = 0; c < CLASSES; c++) begin
      int lists;
      lists = collected_bins[WALK_PORT][c].size();
      check(lists > 0 && lists <= REFILL_COUNT,
            $sformatf("port %0d class %0d collected in %0d bins, the refill has %0d flows", WALK_PORT, c, lists,
                      REFILL_COUNT));
      if (lists == 0 || lists > REFILL_COUNT)
        continue;
      for (int k = 0; k < lists; k++) begin
        int members [$];
        for (int i = k; i < REFILL_COUNT; i += lists)
          members.push_back(refill_flow(c, i));
        for (int i = 0; i + 1 < members.size(); i++)
          void'(cfg_post_write(CHAIN_PORT, TABLE_NEXT, members[i], 64'(members[i + 1]), STATUS_DONE));
        void'(cfg_post_write(CHAIN_PORT, TABLE_BIN, c * bin_count + collected_bins[WALK_PORT][c][k],
                             bin_word(members[0], members[members.size() - 1], members.size()), STATUS_DONE));
      end
    end
    cfg_drain();
    enable_port(CHAIN_PORT, 1);
    enabled = core_cycle;
    begin
      string listed;
      listed = "";
      foreach (collected_bins[WALK_PORT][0][k])
        listed = {listed, $sformatf(" %0d", collected_bins[WALK_PORT][0][k])};
      $display("INFO port %0d: refill flows written into the bins where port %0d collected (class 0:%s), enabled at cycle %0d",
               CHAIN_PORT, WALK_PORT, listed, enabled);
    end
  endtask

  // each refill flow is granted once in the slot that its bin stands for, as in the walk
  task automatic finish_refill(longint enabled);
    int flows [$];
    int expected [$];
    longint opens [$];
    longint latest;
    longint enabled_slot;
    int bin_count;
    bin_count = bins_per_class();
    enabled_slot = (enabled - model.origin) >> model.bin_shift;
    latest = 0;
    for (int c = 0; c < CLASSES; c++) begin
      int lists;
      lists = collected_bins[WALK_PORT][c].size();
      if (lists == 0 || lists > REFILL_COUNT)
        continue;
      for (int i = 0; i < REFILL_COUNT; i++) begin
        longint slot;
        longint open;
        int b;
        b = collected_bins[WALK_PORT][c][i % lists];
        slot = enabled_slot + (b - enabled_slot % bin_count + bin_count) % bin_count;
        open = model.origin + (slot << model.bin_shift);
        if (open < enabled)
          open = enabled;
        if (open > latest)
          latest = open;
        flows.push_back(refill_flow(c, i));
        expected.push_back(1);
        opens.push_back(open);
      end
    end
    reach_quanta(CHAIN_PORT, flows, expected, latest + WALK_SLACK - core_cycle);
    settle_quanta(100);
    foreach (flows[i]) begin
      longint seen;
      seen = model.flows[CHAIN_PORT][flows[i]].last_grant_time;
      check(seen >= opens[i] && seen <= opens[i] + WALK_SLACK,
            $sformatf("port %0d refill flow %0d (class %0d): %0d quanta, the last seen at %0d, expected one from %0d to %0d",
                      CHAIN_PORT, flows[i], i / REFILL_COUNT, flow_quanta(CHAIN_PORT, flows[i]), seen, opens[i],
                      opens[i] + WALK_SLACK));
    end
    begin
      int granted;
      granted = 0;
      foreach (flows[i])
        if (flow_quanta(CHAIN_PORT, flows[i]) == 1)
          granted++;
      $display("INFO port %0d: %0d of %0d refill flows granted", CHAIN_PORT, granted, flows.size());
    end
  endtask

  task automatic run_stop();
    logic [63:0] data;
    logic [63:0] moved;
    int bin_count;
    int race;
    int race_id;
    int status_id;
    int occupied_bin;
    int empty_bin;
    int flows [$];
    int expected [$];
    longint stopped_at;
    longint zeroed_until;
    longint chain_first [CLASSES];
    longint chain_last;
    longint walk_first [CLASSES];
    longint walk_last;
    longint walk_enabled;
    longint refill_enabled;
    int members [$];

    cycle_limit = 200000;
    power_up();
    tat_idle_from = core_cycle;
    bin_count = bins_per_class();
    configure_group(0, 0, 0);
    configure_group(COLLECT_GROUP, 0, 1, COLLECT_CLOSED);
    for (int p = 0; p < PORTS; p++)
      setup_port(p, 32'h1111, 0, 1, (p < 2) ? 512 : 0);

    // the chain port collects first, since its flows must collect in the first group of bins, and with
    // 128 bins the walk port's configuration alone takes longer than that group's slots
    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < chain_length(); i++) begin
        configure_flow(CHAIN_PORT, chain_flow(c, i), c, COLLECT_GROUP, 0);
        members.push_back(chain_flow(c, i));
      end
      for (int i = 0; i < REFILL_COUNT; i++) begin
        configure_flow(CHAIN_PORT, refill_flow(c, i), c, COLLECT_GROUP, 0);
        members.push_back(refill_flow(c, i));
      end
    end
    cfg_drain();
    collect_flows(CHAIN_PORT, members, chain_first, chain_last);
    members.delete();
    for (int c = 0; c < CLASSES; c++)
      for (int b = 0; b < bin_count; b++)
        configure_flow(WALK_PORT, walk_flow(c, b), c, COLLECT_GROUP, 0);
    for (int b = 0; b < bin_count; b++)
      for (int c = 0; c < CLASSES; c++)
        members.push_back(walk_flow(c, b));
    cfg_drain();
    collect_flows(WALK_PORT, members, walk_first, walk_last);
    for (int p = 0; p < 2; p++) begin
      for (int f = 0; f < 32; f++)
        configure_flow(p, f, f % 2, 0, 200);
      for (int f = 40; f < 44; f++)
        configure_flow(p, f, 0, 0, 0);
    end
    configure_flow(0, TAT_FLOW, 0, 0, TAT_INTERVAL);
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    start_walk(walk_enabled);

    // port 1 stopped beside port 0 under load
    for (int p = 0; p < 2; p++)
      enable_port(p, 1);
    for (int f = 0; f < 32; f++)
      for (int p = 0; p < 2; p++)
        send_report(p, f, 20);
    wait_reports_sent();

    // bin and next writes before the stop are refused
    cfg_write(1, TABLE_BIN, 3 * bin_count + 5, 64'd0, STATUS_REFUSED);
    cfg_write(1, TABLE_NEXT, 7, 64'd0, STATUS_REFUSED);
    core_wait(600);

    // stop port 1 under load, with a bin write right behind the enable
    void'(cfg_post_write(1, TABLE_PORT, REG_CONTROL, 64'd0, STATUS_DONE));
    race_id = cfg_post_write(1, TABLE_BIN, 4 * bin_count - 1, 64'd0, STATUS_ANY);
    status_id = cfg_post_read(1, TABLE_PORT, REG_STATUS, STATUS_DONE);
    cfg_wait(race_id);
    race = rsp_status[race_id];
    check(race == STATUS_DONE || race == STATUS_REFUSED, $sformatf("bin write during the stop gave status %0d",
                                                                   race));
    cfg_wait(status_id);
    if (race == STATUS_DONE)
      check(rsp_data[status_id][0], "bin write accepted before the port reported stopped");
    $display("INFO bin write right behind the enable: status %0d", race);
    stopped_at = core_cycle;
    grant_forbid_from[1] = core_cycle + 60;
    grant_forbid_until[1] = NEVER;
    for (int f = 40; f < 44; f++)
      send_report(1, f, 3);
    pon_wait(40);
    report_closed[1] = 1;
    wait_stopped(1);

    // the bins hold exactly the flows still owed quanta, each once
    walk_stopped_bins(bin_count, occupied_bin);

    // move a list one bin later and empty the old bin
    if (occupied_bin >= 0) begin
      cfg_read(1, TABLE_BIN, occupied_bin, moved);
      empty_bin = -1;
      for (int step = 1; step < 8 && empty_bin < 0; step++) begin
        int candidate;
        candidate = (occupied_bin / bin_count) * bin_count + (occupied_bin % bin_count + step) % bin_count;
        cfg_read(1, TABLE_BIN, candidate, data);
        if (data[27:18] == 0)
          empty_bin = candidate;
      end
      if (empty_bin >= 0) begin
        cfg_write(1, TABLE_BIN, empty_bin, moved);
        cfg_write(1, TABLE_BIN, occupied_bin, 64'd0);
        expect_read(1, TABLE_BIN, empty_bin, moved, '1, "bin rewritten while stopped");
        expect_read(1, TABLE_BIN, occupied_bin, 64'd0, '1, "bin emptied while stopped");
        $display("INFO moved bin %0d (%0d flows) to bin %0d", occupied_bin, moved[27:18], empty_bin);

        // the list then tours empty bins whose low and middle index bits each take every value, and
        // returns; every bin it leaves is written empty again, so none may be dequeued afterwards
        begin
          int current;
          int toured;
          current = empty_bin;
          toured = 0;
          for (int step = 1; step <= 8; step++) begin
            int target;
            target = (empty_bin / bin_count) * bin_count + (empty_bin % bin_count + 9 * step) % bin_count;
            cfg_read(1, TABLE_BIN, target, data);
            if (data[27:18] != 0)
              continue;
            cfg_write(1, TABLE_BIN, target, moved);
            cfg_write(1, TABLE_BIN, current, 64'd0);
            current = target;
            toured++;
          end
          // the tour takes more than a slot, so the list ends in an empty bin just after the slot of now,
          // since a bin the service pointer has passed stands for a slot a whole turn later
          for (int step = 1; step < 8; step++) begin
            int target;
            target = (empty_bin / bin_count) * bin_count
                   + ((core_cycle - model.origin) / (longint'(1) << model.bin_shift) + step) % bin_count;
            cfg_read(1, TABLE_BIN, target, data);
            if (target == current || data[27:18] == 0) begin
              if (target != current) begin
                cfg_write(1, TABLE_BIN, target, moved);
                cfg_write(1, TABLE_BIN, current, 64'd0);
                current = target;
              end
              break;
            end
          end
          $display("INFO the list toured %0d empty bins and ended in bin %0d", toured, current);

          // empty bins a few slots ahead written empty as well, which must leave their bits clear
          zeroed_until = ((core_cycle - model.origin) / (longint'(1) << model.bin_shift) + 5)
                       * (longint'(1) << model.bin_shift) + model.origin;
          for (int step = 2; step < 5; step++) begin
            int target;
            target = (empty_bin / bin_count) * bin_count
                   + ((core_cycle - model.origin) / (longint'(1) << model.bin_shift) + step) % bin_count;
            cfg_read(1, TABLE_BIN, target, data);
            if (target != current && data[27:18] == 0)
              cfg_write(1, TABLE_BIN, target, 64'd0);
          end
        end
      end else begin
        fail("no empty bin next to an occupied one");
      end
      cfg_read(1, TABLE_NEXT, moved[8:0], data);
      cfg_write(1, TABLE_NEXT, moved[8:0], data);
      expect_read(1, TABLE_NEXT, moved[8:0], data, '1, "next word rewritten while stopped");
    end else begin
      fail("no occupied bin in the stopped port");
    end

    // running again for a while and stopped once more; a bin that configuration emptied is never
    // dequeued, so the lists still hold exactly the flows owed quanta
    report_closed[1] = 0;
    grant_forbid_until[1] = core_cycle;
    enable_port(1, 1);
    wait_reports_sent();
    core_wait(300);
    while (core_cycle < zeroed_until + 300)
      core_wait(16);
    enable_port(1, 0);
    wait_stopped(1);
    core_wait(100);
    walk_stopped_bins(bin_count, occupied_bin);

    // running again, every flow gets what it is owed; each list lies in a bin no later than the slot
    // after now, so every owed flow has a grant within two bin widths and a few of its intervals
    enable_port(1, 1);
    begin
      int owed_quanta [44];
      for (int f = 0; f < 44; f++)
        owed_quanta[f] = stop_owed(f) ? flow_quanta(1, f) : -1;
      core_wait(2 * (longint'(1) << model.bin_shift) + 1000);
      for (int f = 0; f < 44; f++)
        check(owed_quanta[f] < 0 || flow_quanta(1, f) > owed_quanta[f],
              $sformatf("port 1 flow %0d owed quanta but not granted within %0d cycles of the enable", f,
                        2 * (1 << model.bin_shift) + 1000));
    end
    for (int p = 0; p < 2; p++) begin
      flows.delete();
      expected.delete();
      for (int f = 0; f < 32; f++) begin
        flows.push_back(f);
        expected.push_back(20);
      end
      if (p == 1)
        for (int f = 40; f < 44; f++) begin
          flows.push_back(f);
          expected.push_back(report_accept_time[1][f] >= 0 ? 3 : 0);
        end
      reach_quanta(p, flows, expected, 30000);
    end
    settle_quanta(100);

    // every flow of the port is idle again, so every bin of its two classes must be empty
    enable_port(1, 0);
    wait_stopped(1);
    for (int b = 0; b < 2 * bin_count; b++) begin
      cfg_read(1, TABLE_BIN, b, data);
      check(data[27:18] == 0, $sformatf("port 1 bin %0d holds %0d flows once every flow is idle (word %08h)", b,
                                        data[27:18], data[31:0]));
    end

    wrap_park(0);
    run_chain(chain_first, chain_last);
    start_refill(refill_enabled);
    finish_walk(walk_first, walk_enabled);
    finish_refill(refill_enabled);
    wrap_release(0);
    wrap_park(1);
    wrap_check_bins(0, 1);
    framer_cases();
    wrap_release(1);
    wrap_check_bins(1, 0);
    tat_check();
    framer_core_reset();
  endtask

  // wrapped find-first. in each hold every class of the held ports keeps two flows in the park bin while the
  // ports are stopped, so that its service pointer stays there, until now is in the next turn's slot of the
  // highest bin below. one flow of each class is then moved by a bin write to a bin below the pointer, which
  // only the find-first over the whole wrapped window reaches. the bins differ by port, class and hold, so
  // that the trees are walked on different paths. hold 0 holds ports 0 and 1 from the first turn into the
  // second, hold 1 port 0 from the second into the third
  localparam int WRAP_FLOW = 300;
  localparam int WRAP_GROUP = 12;
  localparam int WRAP_WAIT = 1000;

  int wrap_head [2][CLASSES];
  int wrap_tail [2][CLASSES];

  function automatic int wrap_ports(int hold);
    return (hold == 0) ? 2 : 1;
  endfunction

  function automatic int wrap_flow(int hold, int c, int i);
    return WRAP_FLOW + 8 * hold + CLASSES * i + c;
  endfunction

  function automatic int wrap_park_bin(int hold);
    return bins_per_class() - 2 + hold;
  endfunction

  // class 2's bin of port 0 in hold 0 lies in the lower half with either setting. port 1's bin of class 2
  // sits just below the pointer, and class 2's bin in hold 1 at the middle, which has the top index bit set
  // with 128 bins
  function automatic int wrap_bin(int hold, int p, int c);
    int bin_count;
    bin_count = bins_per_class();
    if (hold == 1)
      case (c)
        0:       return bin_count / 2 - 17;
        1:       return bin_count / 2 - 9;
        2:       return bin_count / 2;
        default: return bin_count / 2 - 2;
      endcase
    if (p == 1)
      case (c)
        0:       return bin_count - 30;
        1:       return bin_count - 15;
        2:       return bin_count - 4;
        default: return bin_count - 5;
      endcase
    case (c)
      0:       return bin_count - 22;
      1:       return bin_count - 7;
      2:       return 60;
      default: return bin_count - 8;
    endcase
  endfunction

  // the flows are deferred with no delay by a closed group, so each returns to the bin of now
  task automatic wrap_park(int hold);
    logic [63:0] data;
    logic [63:0] link;
    int bin_count;
    int park_bin;
    longint park_start;

    bin_count = bins_per_class();
    park_bin = wrap_park_bin(hold);
    configure_group(WRAP_GROUP, 0, 1, COLLECT_CLOSED);
    for (int p = 0; p < wrap_ports(hold); p++) begin
      setup_port(p, 32'h1111, 0, 1, 0);
      for (int c = 0; c < CLASSES; c++) begin
        configure_flow(p, wrap_flow(hold, c, 0), c, WRAP_GROUP, 0);
        configure_flow(p, wrap_flow(hold, c, 1), c, WRAP_GROUP, 0);
      end
    end
    cfg_drain();

    // port 1 was left stopped by its own case, port 0 runs
    if (wrap_ports(hold) > 1)
      enable_port(1, 1);
    park_start = model.origin + (longint'(hold * bin_count + park_bin) << model.bin_shift);
    check(core_cycle < park_start, $sformatf("wrap: cycle %0d is past the start of the slot of bin %0d", core_cycle,
                                             park_bin));
    while (core_cycle < park_start + 64)
      @(posedge clk_core);
    for (int p = 0; p < wrap_ports(hold); p++) begin
      grant_forbid_from[p] = core_cycle;
      grant_forbid_until[p] = NEVER;
      for (int c = 0; c < CLASSES; c++) begin
        send_report(p, wrap_flow(hold, c, 0), 1);
        send_report(p, wrap_flow(hold, c, 1), 1);
      end
    end
    wait_reports_sent();
    core_wait(64);
    for (int p = 0; p < wrap_ports(hold); p++)
      void'(cfg_post_write(p, TABLE_PORT, REG_CONTROL, 64'd0, STATUS_DONE));
    cfg_drain();
    for (int p = 0; p < wrap_ports(hold); p++) begin
      wait_stopped(p);
      report_closed[p] = 1;
    end
    check(core_cycle < park_start + (1 << model.bin_shift),
          $sformatf("wrap: ports stopped at cycle %0d, after the slot of bin %0d", core_cycle, park_bin));
    for (int p = 0; p < wrap_ports(hold); p++)
      for (int c = 0; c < CLASSES; c++) begin
        cfg_read(p, TABLE_BIN, c * bin_count + park_bin, data);
        cfg_read(p, TABLE_NEXT, data[8:0], link);
        wrap_head[p][c] = data[8:0];
        wrap_tail[p][c] = data[17:9];
        check(data[27:18] == 2 && link[8:0] == data[17:9] && data[8:0] != data[17:9] &&
              (data[8:0] == wrap_flow(hold, c, 0) || data[8:0] == wrap_flow(hold, c, 1)) &&
              (data[17:9] == wrap_flow(hold, c, 0) || data[17:9] == wrap_flow(hold, c, 1)),
              $sformatf("wrap: port %0d class %0d bin %0d holds %0d flows from flow %0d through %0d to %0d, expected flows %0d and %0d",
                        p, c, park_bin, data[27:18], data[8:0], link[8:0], data[17:9], wrap_flow(hold, c, 0),
                        wrap_flow(hold, c, 1)));
      end
  endtask

  // the pointer's bin keeps the head of its list and the tail moves below the pointer. weights of 15 let each
  // class take both in consecutive decisions, so that the find-first over the wrapped window picks the bin of
  // a decision. with the port stopped it would only move the pointer, and the pointer's next move, four cycles
  // later, would hide a wrong bin below the right one
  task automatic wrap_release(int hold);
    int bin_count;
    int last_bin;
    int flows [$];
    int expected [$];
    longint enabled;

    bin_count = bins_per_class();
    last_bin = 0;
    for (int p = 0; p < wrap_ports(hold); p++)
      for (int c = 0; c < CLASSES; c++)
        if (wrap_bin(hold, p, c) > last_bin)
          last_bin = wrap_bin(hold, p, c);
    while (((core_cycle - model.origin) >> model.bin_shift) < (hold + 1) * bin_count + last_bin)
      core_wait(64);
    core_wait(64);
    for (int p = 0; p < wrap_ports(hold); p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        void'(cfg_post_write(p, TABLE_BIN, c * bin_count + wrap_bin(hold, p, c),
                             bin_word(wrap_tail[p][c], wrap_tail[p][c], 1), STATUS_DONE));
        void'(cfg_post_write(p, TABLE_BIN, c * bin_count + wrap_park_bin(hold),
                             bin_word(wrap_head[p][c], wrap_head[p][c], 1), STATUS_DONE));
      end
      void'(cfg_post_write(p, TABLE_PORT, REG_WEIGHTS, 64'hffff, STATUS_DONE));
    end
    configure_group(WRAP_GROUP, 0, 0);
    cfg_drain();
    enabled = core_cycle;
    for (int p = 0; p < wrap_ports(hold); p++) begin
      report_closed[p] = 0;
      grant_forbid_until[p] = core_cycle;
      model.restarted(p, stop_time[p]);
      ready_wait[p] = 1;
      void'(cfg_post_write(p, TABLE_PORT, REG_CONTROL, 64'd1, STATUS_DONE));
    end
    cfg_drain();
    for (int p = 0; p < wrap_ports(hold); p++) begin
      $display("INFO wrap: port %0d flows in bins %0d %0d %0d %0d below the pointer's bin %0d, enabled at cycle %0d with now in slot %0d",
               p, wrap_bin(hold, p, 0), wrap_bin(hold, p, 1), wrap_bin(hold, p, 2), wrap_bin(hold, p, 3),
               wrap_park_bin(hold), enabled, (enabled - model.origin) >> model.bin_shift);
      flows.delete();
      expected.delete();
      for (int c = 0; c < CLASSES; c++) begin
        flows.push_back(wrap_head[p][c]);
        expected.push_back(1);
        flows.push_back(wrap_tail[p][c]);
        expected.push_back(1);
      end
      reach_quanta(p, flows, expected, WRAP_WAIT - (core_cycle - enabled));
    end
    settle_quanta(200);
    for (int p = 0; p < wrap_ports(hold); p++)
      for (int c = 0; c < CLASSES; c++) begin
        check(flow_quanta(p, wrap_tail[p][c]) == 1 &&
              model.flows[p][wrap_tail[p][c]].last_grant_time - enabled < WRAP_WAIT,
              $sformatf("wrap: port %0d class %0d flow %0d in bin %0d: %0d quanta, the last seen at %0d, expected one within %0d cycles of %0d",
                        p, c, wrap_tail[p][c], wrap_bin(hold, p, c), flow_quanta(p, wrap_tail[p][c]),
                        model.flows[p][wrap_tail[p][c]].last_grant_time, WRAP_WAIT, enabled));
        check(flow_quanta(p, wrap_tail[p][c]) == 0 ||
              model.flows[p][wrap_head[p][c]].last_grant_time < model.flows[p][wrap_tail[p][c]].last_grant_time,
              $sformatf("wrap: port %0d class %0d flow %0d in the pointer's bin granted at %0d, not before flow %0d below it at %0d",
                        p, c, wrap_head[p][c], model.flows[p][wrap_head[p][c]].last_grant_time, wrap_tail[p][c],
                        model.flows[p][wrap_tail[p][c]].last_grant_time));
      end
  endtask

  // every flow of the held ports is idle again, so a decision on a wrong bin shows as a count left in it.
  // port 0 may already be parked for the next hold, and its park bins are checked by the park
  task automatic wrap_check_bins(int hold, bit next_parked);
    int bin_count;
    int read_id [2][$];

    bin_count = bins_per_class();
    for (int p = 0; p < wrap_ports(hold); p++)
      for (int b = 0; b < CLASSES * bin_count; b++)
        read_id[p].push_back(cfg_post_read(p, TABLE_BIN, b, STATUS_DONE));
    cfg_drain();
    for (int p = 0; p < wrap_ports(hold); p++)
      foreach (read_id[p][b])
        if (!(next_parked && p == 0 && b % bin_count == wrap_park_bin(hold + 1)))
          check(rsp_data[read_id[p][b]][27:18] == 0,
                $sformatf("wrap: port %0d class %0d bin %0d holds %0d flows once every flow is idle (word %08h)",
                          p, b / bin_count, b % bin_count, rsp_data[read_id[p][b]][27:18],
                          rsp_data[read_id[p][b]][31:0]));
  endtask

  // a flow of port 0 whose tat was last raised by the report of zero in frame 3; without the refresh its tat
  // would read as far ahead once now is more than 2^17 cycles past it, and its report would wait for a bin
  localparam int TAT_FLOW = 450;
  localparam int TAT_INTERVAL = 1000;

  longint tat_idle_from;

  task automatic tat_check();
    int flows [$];
    int expected [$];
    longint accepted;
    while (core_cycle < tat_idle_from + (longint'(1) << 17) + 2000)
      core_wait(64);
    send_report(0, TAT_FLOW, 1);
    wait_reports_sent();
    accepted = report_accept_time[0][TAT_FLOW];
    flows = '{TAT_FLOW};
    expected = '{1};
    expect_quanta(0, flows, expected, 400, 200);
    check(flow_quanta(0, TAT_FLOW) == 1 && model.flows[0][TAT_FLOW].last_grant_time - accepted < 400,
          $sformatf("port 0 flow %0d idle for %0d cycles: its report granted %0d cycles after it was taken", TAT_FLOW,
                    accepted - tat_idle_from, model.flows[0][TAT_FLOW].last_grant_time - accepted));
    $display("INFO port 0 flow %0d reported after %0d idle cycles, granted %0d cycles later", TAT_FLOW,
             accepted - tat_idle_from, model.flows[0][TAT_FLOW].last_grant_time - accepted);
  endtask

  // framer cases, on ports 1 to 3 once the stop run's own cases are done. frames are 1,000 cycles long, and
  // each case is named after the review row that it covers
  localparam int FRAMER_FRAME = 1000;
  localparam int RELOCK_LATE = 500;
  localparam int LATE_REPORT_FLOW = 470;
  localparam int HELD_GRANT_FLOW = 471;
  localparam int RESET_HELD_FLOW = 472;
  localparam int RESET_PLACED_FLOW = 473;
  localparam int LATE_GRANT_FLOW = 480;
  localparam int RELOCK_REPORT_FLOW = 481;
  localparam int RECENT_IDLE_FLOW = 490;
  localparam int STOPPED_REPORT_FLOW = 491;

  // the framer's next pulse, which it announced one frame ahead
  task automatic framer_pulse(longint length = FRAMER_FRAME, bit relock_next = 0);
    longint due;
    due = (framer_next_pulse > core_cycle) ? framer_next_pulse : core_cycle;
    while (core_cycle < due)
      @(posedge clk_core);
    framer_next_pulse = due + length;
    sync_relock = framer_next_relock;
    framer_next_relock = relock_next;
    frame_sync();
  endtask

  function automatic string frame_list(int values [$]);
    string listed;
    listed = "";
    foreach (values[i])
      listed = {listed, $sformatf(" %0d", values[i])};
    return (listed == "") ? " none" : listed;
  endfunction

  // the frame fields of a flow's grants, as the framer received them
  function automatic void expect_fields(int p, int flow, int expected [$], string what);
    bit same;
    same = framer[p].fields[flow].size() == expected.size();
    foreach (expected[i])
      if (same && framer[p].fields[flow][i] != expected[i])
        same = 0;
    check(same, $sformatf("%s: port %0d flow %0d granted for frames%s, expected%s", what, p, flow,
                          frame_list(framer[p].fields[flow]), frame_list(expected)));
  endfunction

  task automatic expect_count(int p, int flow, int state, int backlog, int outstanding, int tag, string what);
    logic [63:0] data;
    cfg_read(p, TABLE_FLOW, flow, data);
    check(data[1:0] == state && data[32:22] == backlog && data[43:33] == outstanding &&
          (outstanding == 0 || data[45:44] == tag % 4),
          $sformatf("%s: port %0d flow %0d reads state %0d backlog %0d outstanding %0d tag %0d, expected %0d %0d %0d %0d",
                    what, p, flow, data[1:0], data[32:22], data[43:33], data[45:44], state, backlog, outstanding,
                    tag % 4));
  endtask

  task automatic framer_cases();
    int a;
    int n;

    for (int p = 1; p < PORTS; p++)
      setup_port(p, 32'h1111, 0, 8, 512);
    configure_flow(1, LATE_REPORT_FLOW, 0, 0, 0);
    configure_flow(1, HELD_GRANT_FLOW, 0, 0, 0);
    configure_flow(1, RESET_HELD_FLOW, 0, 0, 0);
    configure_flow(1, RESET_PLACED_FLOW, 0, 0, 0);
    configure_flow(2, LATE_GRANT_FLOW, 0, 0, 0);
    configure_flow(2, RELOCK_REPORT_FLOW, 0, 0, 0);
    configure_flow(3, RECENT_IDLE_FLOW, 0, 0, 0);
    configure_flow(3, STOPPED_REPORT_FLOW, 0, 0, 0);
    cfg_drain();
    for (int p = 1; p < PORTS; p++)
      enable_port(p, 1);
    while (model.clock.near_start(core_cycle - 32, core_cycle + 64))
      core_wait(16);
    for (int p = 1; p < PORTS; p++)
      framer[p].start(model.clock.number_at(core_cycle));
    framer[1].add_flow(LATE_REPORT_FLOW);
    framer[1].add_flow(HELD_GRANT_FLOW);
    framer[2].add_flow(LATE_GRANT_FLOW);
    framer[2].add_flow(RELOCK_REPORT_FLOW);
    framer[3].add_flow(RECENT_IDLE_FLOW);
    framer[3].add_flow(STOPPED_REPORT_FLOW);

    // V14, V21 and V26, each flow with one quantum in frame a, granted for a + 2 from the report of a
    framer_pulse();
    a = framer[1].frame;
    framer[1].arrive(LATE_REPORT_FLOW, 1);
    framer[2].arrive(LATE_GRANT_FLOW, 1);
    framer[3].arrive(RECENT_IDLE_FLOW, 1);
    framer_pulse();

    // V21: grant_ready low across the start of a + 2, so the grant for a + 2 reaches the framer late
    ready_mode[2] = 1;
    framer_pulse();
    framer[3].arrive(RECENT_IDLE_FLOW, 1);
    core_wait(50);
    ready_mode[2] = 0;

    // V26: the flow is idle with its count of a + 2, so its reports judged in a + 2 and a + 3 are ignored
    core_wait(300);
    expect_count(3, RECENT_IDLE_FLOW, 0, 0, 1, frame_add(a, 2), "recently granted idle flow");

    // V14: the report built at the end of a + 2, before the ONU used its grant, waits at the framer
    // for two frame starts, past its deadline
    framer[1].report_delay[LATE_REPORT_FLOW] = 1;
    framer_pulse();
    framer[1].report_delay[LATE_REPORT_FLOW] = 0;
    repeat (4)
      framer_pulse();
    expect_fields(1, LATE_REPORT_FLOW, '{frame_add(a, 2)}, "report held past its deadline");
    if (framer[1].report_wait)
      check(framer[1].dropped_reports[LATE_REPORT_FLOW] == 1,
            $sformatf("port 1 flow %0d: the framer dropped %0d reports at their deadline, expected 1",
                      LATE_REPORT_FLOW, framer[1].dropped_reports[LATE_REPORT_FLOW]));
    expect_fields(2, LATE_GRANT_FLOW, '{frame_add(a, 2), frame_add(a, 5)}, "grant held across its frame start");
    check(framer[2].late_grants[LATE_GRANT_FLOW] == 1,
          $sformatf("port 2 flow %0d: %0d grants reached the framer after their frame began, expected 1",
                    LATE_GRANT_FLOW, framer[2].late_grants[LATE_GRANT_FLOW]));
    expect_fields(3, RECENT_IDLE_FLOW, '{frame_add(a, 2), frame_add(a, 5)}, "recently granted idle flow");

    // M4, M6 and V24 around a relock. frame n + 1 is ended by the local count, and the pulse that comes
    // 500 cycles later is the relock; in the port's numbering it starts n + 3
    framer_pulse();
    n = frame_add(framer[3].frame, 3);
    framer[3].arrive(STOPPED_REPORT_FLOW, 1);
    framer_pulse();
    framer_pulse();
    framer[2].arrive(RELOCK_REPORT_FLOW, 1);

    // V24: port 3 stops before the end of n - 1, so the report built then, before the ONU uses its grant for
    // n - 1, waits on the link while the port is stopped
    while (core_cycle < framer_next_pulse - 300)
      @(posedge clk_core);
    cfg_write(3, TABLE_PORT, REG_CONTROL, 64'd0);
    wait_stopped(3);
    report_closed[3] = 1;
    framer_pulse();
    framer[1].arrive(HELD_GRANT_FLOW, 1);
    framer_pulse(FRAME_CYCLES + RELOCK_LATE, 1);

    // the count of n - 1 is stale in the long frame n + 1, and the refresh runs while the port is stopped
    while (core_cycle < framer_next_pulse - RELOCK_LATE - 200)
      core_wait(16);
    expect_count(3, STOPPED_REPORT_FLOW, 0, 0, 0, 0, "stopped port's flow after its stale frame");
    framer_pulse();
    core_wait(100);
    report_closed[3] = 0;
    enable_port(3, 1);
    repeat (5)
      framer_pulse();
    core_wait(100);
    expect_fields(1, HELD_GRANT_FLOW, '{frame_add(n, 2), frame_add(n, 5)}, "grant held across the relock");
    if (framer[1].relock_grants)
      check(framer[1].discarded_grants[HELD_GRANT_FLOW] == 1,
            $sformatf("port 1 flow %0d: the framer discarded %0d grants at the relock, expected 1", HELD_GRANT_FLOW,
                      framer[1].discarded_grants[HELD_GRANT_FLOW]));
    expect_fields(2, RELOCK_REPORT_FLOW, '{frame_add(n, 1)}, "report received before the relock");
    if (framer[2].relock_reports)
      check(framer[2].dropped_reports[RELOCK_REPORT_FLOW] == 1,
            $sformatf("port 2 flow %0d: the framer dropped %0d reports at the relock, expected 1", RELOCK_REPORT_FLOW,
                      framer[2].dropped_reports[RELOCK_REPORT_FLOW]));
    expect_fields(3, STOPPED_REPORT_FLOW, '{frame_add(n, -1)}, "report held on the link while stopped");
    check(intake_drops[3] == 1, $sformatf("port 3: the intake dropped %0d reports at the restart, expected 1",
                                          intake_drops[3]));
    for (int p = 1; p < PORTS; p++)
      foreach (framer[p].flows[i])
        framer[p].settled(core_cycle, framer[p].flows[i]);
    $display("INFO framer cases: frames %0d to %0d, relock before frame %0d", a, frame_add(n, 8), frame_add(n, 3));
  endtask

  // V8: a core reset in mid-traffic, with flow 473's grant for the next frame at the ONU and flow 472's for
  // the frame after at the framer. both ONUs report those quanta as queued in the port's frames 1 and 2
  task automatic framer_core_reset();
    int k;
    int busy_base [PORTS];

    for (int p = 2; p < PORTS; p++)
      for (int f = 0; f < 16; f++)
        configure_flow(p, f, f % CLASSES, 0, 50);
    cfg_drain();
    framer[1].add_flow(RESET_HELD_FLOW);
    framer[1].add_flow(RESET_PLACED_FLOW);

    // the local count has started frames since the last pulse
    while (model.clock.near_start(core_cycle - 32, core_cycle + 64))
      core_wait(16);
    for (int p = 1; p < PORTS; p++)
      framer[p].resync(model.clock.number_at(core_cycle));
    framer_pulse();
    k = framer[1].frame;
    framer[1].arrive(RESET_PLACED_FLOW, 1);
    for (int p = 2; p < PORTS; p++) begin
      busy_base[p] = 0;
      for (int f = 0; f < 16; f++) begin
        busy_base[p] += flow_quanta(p, f);
        send_report(p, f, 100);
      end
    end
    framer_pulse();
    framer[1].arrive(RESET_HELD_FLOW, 1);
    framer_pulse(2 * FRAMER_FRAME);
    core_wait(300);
    for (int p = 2; p < PORTS; p++) begin
      int granted;
      granted = -busy_base[p];
      for (int f = 0; f < 16; f++)
        granted += flow_quanta(p, f);
      check(granted > 0 && granted < 1600,
            $sformatf("port %0d: %0d of 1,600 quanta granted when the core reset starts, so not in mid-traffic", p,
                      granted));
    end

    @(negedge clk_core);
    rst_core_n = 0;
    link_reset = 1;
    core_wait(6);
    link_quiet = 1;
    cfg_flush = 1;
    core_wait(12);
    @(negedge clk_core);
    rst_core_n = 1;
    model.core_reset(core_cycle);
    for (int p = 1; p < PORTS; p++)
      framer[p].core_reset();
    wait_sweep("the core reset");
    link_quiet = 0;
    link_reset = 0;
    probe_bins();
    setup_port(1, 32'h1111, 0, 8, 512);
    cfg_drain();
    enable_port(1, 1);
    repeat (5)
      framer_pulse();
    core_wait(100);
    expect_fields(1, RESET_PLACED_FLOW, '{frame_add(k, 2)}, "grant at the ONU across the core reset");
    expect_fields(1, RESET_HELD_FLOW, '{frame_add(k, 3)}, "grant at the framer across the core reset");
    framer[1].settled(core_cycle, RESET_PLACED_FLOW);
    framer[1].settled(core_cycle, RESET_HELD_FLOW);
  endtask

  // flows of ports 1 to 3 in the cases of the flow-ownership models
  localparam int BOUNDARY_FLOW = 110;
  localparam int VERDICT_FLOW = 120;
  localparam int NO_CANDIDATE_FLOW = 130;
  localparam int BYPASS_FLOW = 140;
  localparam int VERDICT_GROUP = 20;
  localparam int OWNERSHIP_DEFER_DELAY = 2000;

  task automatic expect_port_flows(int first_flow, int count, int quanta, longint timeout, longint settle);
    int flows [$];
    int expected [$];
    for (int p = 1; p < PORTS; p++) begin
      flows.delete();
      expected.delete();
      for (int f = first_flow; f < first_flow + count; f++) begin
        flows.push_back(f);
        expected.push_back(quanta);
      end
      reach_quanta(p, flows, expected, timeout);
    end
    settle_quanta(settle);
  endtask

  task automatic expect_flow_word(int p, int flow, int state, int backlog, string when);
    logic [63:0] data;
    cfg_read(p, TABLE_FLOW, flow, data);
    check(data[1:0] == state && data[32:22] == backlog,
          $sformatf("port %0d flow %0d %s: state %0d backlog %0d, expected state %0d backlog %0d", p, flow, when,
                    data[1:0], data[32:22], state, backlog));
  endtask

  // a grant of one quantum for frame N + 1, then a report of two taken just after the frame sync that
  // ends frame N + 1; the count of frame f - 1 is kept, so exactly one more quantum is granted
  task automatic rounds_across_frame_boundary();
    string offsets;
    offsets = "";
    for (int r = 0; r < 3; r++) begin
      int flow;
      flow = BOUNDARY_FLOW + r;
      frame_sync();
      core_wait(40);
      for (int p = 1; p < PORTS; p++)
        send_report(p, flow, 1);
      expect_port_flows(flow, 1, 1, 300, 0);
      core_wait(60);
      frame_sync();
      core_wait(100);
      sync_request = 1;
      while (sync_request)
        @(posedge clk_pon);
      for (int step = 0; step < 9; step++) begin
        for (int p = 1; p < PORTS; p++)
          if (r + 3 * (p - 1) == step)
            send_report(p, flow, 2);
        @(posedge clk_pon);
      end
      expect_port_flows(flow, 1, 1, 0, 600);
      for (int p = 1; p < PORTS; p++)
        offsets = {offsets, $sformatf(" %0d", report_accept_pon[p][flow] - sync_sampled_pon)};
    end
    $display("INFO reports of two taken%s framer cycles after the sync pulse was sampled", offsets);
  endtask

  // a bypassed flow deferred by its group, with a second report at every phase around its verdict's
  // write-back; the flow stays queued once with the second report's backlog
  task automatic rounds_verdict_meets_report();
    longint defers_before [PORTS];
    longint counter;
    longint first_taken [PORTS];
    bit second_sent [PORTS];
    longint deadline;
    string gaps;

    for (int p = 1; p < PORTS; p++)
      configure_group(VERDICT_GROUP + p, 0, 16, 30000);
    cfg_drain();
    for (int p = 1; p < PORTS; p++)
      read_counter(p, REG_DEFERS, defers_before[p]);
    gaps = "";
    for (int r = 0; r < 5; r++) begin
      int flow;
      longint round_start;
      flow = VERDICT_FLOW + r;
      round_start = pon_cycle;
      for (int p = 1; p < PORTS; p++) begin
        first_taken[p] = -1;
        second_sent[p] = 0;
        send_report(p, flow, 3);
      end
      deadline = pon_cycle + 200;
      while (pon_cycle < deadline && !(second_sent[1] && second_sent[2] && second_sent[3])) begin
        @(posedge clk_pon);
        for (int p = 1; p < PORTS; p++) begin
          if (first_taken[p] < 0 && report_accept_pon[p][flow] > round_start)
            first_taken[p] = report_accept_pon[p][flow];
          if (first_taken[p] >= 0 && !second_sent[p] && pon_cycle + 2 >= first_taken[p] + 5 + 3 * r + p - 1) begin
            send_report(p, flow, 5);
            second_sent[p] = 1;
          end
        end
      end
      core_wait(60);
      for (int p = 1; p < PORTS; p++) begin
        check(second_sent[p], $sformatf("port %0d flow %0d: first report never taken", p, flow));
        gaps = {gaps, $sformatf(" %0d", report_accept_pon[p][flow] - first_taken[p])};
        expect_flow_word(p, flow, 1, 5, "deferred with a report at its verdict");
      end
      core_wait(40);
    end
    $display("INFO second reports taken%s framer cycles after the first", gaps);
    for (int p = 1; p < PORTS; p++) begin
      read_counter(p, REG_DEFERS, counter);
      check(counter - defers_before[p] >= 5,
            $sformatf("port %0d deferred %0d candidates of a closed group, expected at least 5", p,
                      counter - defers_before[p]));
    end

    // groups open again, every flow granted the second report's backlog once
    for (int p = 1; p < PORTS; p++)
      configure_group(VERDICT_GROUP + p, 0, 0);
    cfg_drain();
    expect_port_flows(VERDICT_FLOW, 5, 5, OWNERSHIP_DEFER_DELAY + 2000, 200);
    for (int p = 1; p < PORTS; p++)
      for (int f = VERDICT_FLOW; f < VERDICT_FLOW + 5; f++)
        expect_flow_word(p, f, 0, 0, "after its grants");
  endtask

  // flow A queued with one quantum left, its backlog lowered to zero by a report, so its dequeue at the
  // start of its bin's slot sends no candidate; an idle due flow B is reported around that decision
  task automatic rounds_no_candidate_then_bypass();
    longint width;
    longint sent;
    longint boundary;
    string offsets;

    width = longint'(1) << model.bin_shift;
    offsets = "";
    for (int r = 0; r < 4; r++) begin
      int a;
      int b;
      bit b_sent [PORTS];
      a = NO_CANDIDATE_FLOW + r;
      b = BYPASS_FLOW + r;

      // aim the first grant of A at the middle of a slot, so that its next deadline lies in the
      // middle of the next slot and its bin turns eligible half a slot after the grant
      while ((core_cycle - model.origin + 16) % width != width / 2)
        @(posedge clk_core);
      sent = core_cycle;
      for (int p = 1; p < PORTS; p++)
        send_report(p, a, 2);
      expect_port_flows(a, 1, 1, 300, 0);

      // the count of that grant is fresh, so this report is ignored and A keeps its last quantum
      for (int p = 1; p < PORTS; p++)
        send_report(p, a, 1);
      boundary = sent + 16 + width / 2;
      for (int p = 1; p < PORTS; p++)
        b_sent[p] = 0;
      while (core_cycle <= boundary + 24) begin
        for (int p = 1; p < PORTS; p++)
          if (!b_sent[p] && core_cycle >= boundary + 2 * (3 * r + p - 1)) begin
            send_report(p, b, 2);
            b_sent[p] = 1;
            offsets = {offsets, $sformatf(" %0d", core_cycle - boundary)};
          end
        @(posedge clk_core);
      end
      expect_port_flows(b, 1, 2, 600, 300);
      expect_port_flows(a, 1, 2, 0, 0);
      for (int p = 1; p < PORTS; p++) begin
        expect_flow_word(p, a, 0, 0, "after a decision without a candidate");
        expect_flow_word(p, b, 0, 0, "after its grants");
      end
    end
    $display("INFO idle flows reported%s cycles after the slot start of a decision without a candidate", offsets);
  endtask

  task automatic run_idle_refill();
    int flows [$];
    int expected [$];
    longint accepted;
    longint idle_from;
    longint idle_cycles;
    int distance;
    int burst_extra;

    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = (1 << 18) + 4096;
    cycle_limit = idle_cycles + 60000;
    power_up();
    configure_group(0, 0, 0);
    setup_port(0, 32'h1111, 2000, 1, 512);
    configure_flow(0, 40, 0, 0, 1000);
    for (int p = 1; p < PORTS; p++) begin
      configure_group(VERDICT_GROUP + p, 0, 0);
      setup_port(p, 32'h1111, 0, 1, OWNERSHIP_DEFER_DELAY);
      for (int k = 0; k < 3; k++)
        configure_flow(p, BOUNDARY_FLOW + k, 0, 0, 0);
      for (int k = 0; k < 5; k++)
        configure_flow(p, VERDICT_FLOW + k, 0, VERDICT_GROUP + p, 0);
      for (int k = 0; k < 4; k++) begin
        configure_flow(p, NO_CANDIDATE_FLOW + k, 0, 0, (3 << model.bin_shift) / 4);
        configure_flow(p, BYPASS_FLOW + k, 0, 0, 0);
      end
    end
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);

    fork
      begin
        // full burst of floor(2 tau / interval) + 1 = 5 quanta at once, then one every 1,000 cycles;
        // the wait puts now at least tau past the flow's tat from the sweep
        while (core_cycle < model.origin + 3000)
          @(posedge clk_core);
        send_report(0, 40, 8);
        wait_reports_sent();
        accepted = report_accept_time[0][40];
        core_wait(400);

        // a flow may leave up to one bin width before its deadline, so a quantum whose deadline lies
        // less than a bin width after some cycle up to this check may already be granted; the sixth
        // deadline is one interval after the burst, the seventh two
        burst_extra = ((1 << model.bin_shift) + 400 - 1) / 1000;
        check(flow_quanta(0, 40) >= 5 && flow_quanta(0, 40) <= 5 + burst_extra,
              $sformatf("port 0 flow 40 granted %0d quanta at once, its burst is 5 and %0d more may be early",
                        flow_quanta(0, 40), burst_extra));
        while (flow_quanta(0, 40) < 8 && core_cycle < accepted + 6000)
          core_wait(16);
        check(flow_quanta(0, 40) == 8, $sformatf("port 0 flow 40 granted %0d quanta of a report of 8",
                                                flow_quanta(0, 40)));
      end
      rounds_across_frame_boundary();
    join

    // up to three frame syncs make the count of these grants stale for one whole frame, in which a
    // refresh must clear it, and the frame timer then moves on into the window of the report rule,
    // so only a cleared count lets the next report through
    repeat (3)
      if (frame_add(model.clock.number_at(core_cycle), -model.flows[0][40].tag) != 2) begin
        frame_sync();
        core_wait(64);
      end
    check(frame_add(model.clock.number_at(core_cycle), -model.flows[0][40].tag) == 2,
          "port 0 flow 40: the frame syncs did not make its count stale");
    fork
      core_wait(FRAME_CYCLES + 200);
      begin
        rounds_verdict_meets_report();
        rounds_no_candidate_then_bypass();
      end
    join
    $display("INFO flow 40 reported in frame %0d, its last grant in frame %0d", model.clock.number_at(core_cycle),
             model.flows[0][40].tag);
    send_report(0, 40, 5);
    wait_reports_sent();
    accepted = report_accept_time[0][40];
    flows = '{40};
    expected = '{13};
    expect_quanta(0, flows, expected, 400, 200);
    check(model.flows[0][40].last_grant_time - accepted < 400,
          $sformatf("port 0 flow 40 took %0d cycles for its burst after a stale frame",
                    model.flows[0][40].last_grant_time - accepted));

    // idle, beyond the flow time window in the full-length run, then a report placed where a count
    // kept since the last grant would hide it; after a short idle the count is still owed and the
    // report is hidden, after one of two frames or more only a refresh can have cleared it
    idle_from = core_cycle;
    while (core_cycle < idle_from + idle_cycles)
      core_wait(1024);
    do begin
      distance = frame_add(model.flows[0][40].tag, -model.clock.number_at(core_cycle)) % 4;
      if (distance == 2) begin
        frame_sync();
        core_wait(64);
      end
    end while (distance == 2);
    $display("INFO flow 40 reported after %0d idle cycles in frame %0d, its last grant in frame %0d",
             core_cycle - idle_from, model.clock.number_at(core_cycle), model.flows[0][40].tag);
    expected = '{flow_quanta(0, 40)};
    send_report(0, 40, 5);
    wait_reports_sent();
    accepted = report_accept_time[0][40];
    expected[0] += model.flows[0][40].backlog;
    if (idle_cycles > 2 * FRAME_CYCLES)
      check(model.flows[0][40].backlog == 5, "port 0 flow 40: the model still counts its grants after the idle");
    expect_quanta(0, flows, expected, 400, 200);
    if (model.flows[0][40].backlog > 0)
      check(model.flows[0][40].last_grant_time - accepted < 400,
            $sformatf("port 0 flow 40 took %0d cycles for its burst after a long idle",
                      model.flows[0][40].last_grant_time - accepted));
  endtask

  // Bucket times whose compares span more than tau. Port 0 runs a rate-limited flow with tau 65,535 from
  // frame 3, so that its tat leads now by up to 2 tau and a slot. Port 3 reports a flow whose group defers
  // every candidate once now + defer_delay lies more than 2^17 cycles after its deadline. Ports 1 and 2
  // report idle flows once now has run more than tau past their tat from the sweep.
  localparam int WINDOW_FLOW = 7;
  localparam int WINDOW_INTERVAL = 1000;
  localparam int WINDOW_GRANT = 20;
  localparam int WINDOW_TAU = 65535;
  localparam int WINDOW_BURST = 2000;
  localparam int WINDOW_SLACK = 300;
  localparam int WINDOW_BYPASS_FLOW = 10;
  localparam int WINDOW_BYPASS_COUNT = 4;
  localparam int WINDOW_BYPASS_BACKLOG = 40;
  localparam int WINDOW_BYPASS_TAU [2] = '{65535, 65515};
  localparam longint WINDOW_BYPASS_FROM = 70500;
  localparam int WINDOW_DEFER_FLOW = 30;
  localparam int WINDOW_DEFER_TAU = 64688;
  localparam int WINDOW_DEFER_DELAY = 20428;
  localparam longint WINDOW_DEFER_FROM = 48000;
  localparam longint WINDOW_END = 73000;
  localparam int WINDOW_OPEN_GROUP = 0;
  localparam int WINDOW_CLOSED_GROUP = 50;
  localparam int CLOSED_AHEAD = 450000;
  localparam int IDLE_LATENCY_LIMIT = 18;

  bit window_active;
  longint window_grant_time [$];
  int window_grant_size [$];

  initial window_active = 0;

  function automatic void window_grant(int p, int flow, int size);
    if (window_active && p == 0 && flow == WINDOW_FLOW) begin
      window_grant_time.push_back(core_cycle);
      window_grant_size.push_back(size);
    end
  endfunction

  task automatic wait_time_base(longint when);
    while (core_cycle - model.origin < when)
      core_wait(16);
  endtask

  // The bucket lets the debit of the grants before each grant lead the time since the report by at most
  // 2 tau and a slot, since the report raised tat to at least now - tau and a flow leaves no earlier than
  // the slot of its deadline. A tat never above the report's now makes each deadline due by then, so each
  // grant also comes within 300 cycles of the time at which the debit before it, less tau, has passed.
  // After the burst every grant's deadline lies one debit after the last, so grants come one debit apart
  // within a slot and 300 cycles.
  task automatic window_rate_check(longint accepted, longint width);
    longint debit;
    longint lead_worst;
    longint due;
    bit debit_failed;
    bit due_failed;
    bit gap_failed;
    string times;

    debit = 0;
    lead_worst = -NEVER;
    debit_failed = 0;
    due_failed = 0;
    gap_failed = 0;
    times = "";
    foreach (window_grant_time[k]) begin
      longint seen;
      longint increase;
      seen = window_grant_time[k];
      if (k < 12)
        times = {times, $sformatf(" %0d", seen - accepted)};
      if (debit - (seen - accepted) > lead_worst)
        lead_worst = debit - (seen - accepted);
      if (!debit_failed && debit > seen - accepted + 2 * WINDOW_TAU + width) begin
        debit_failed = 1;
        fail($sformatf("port 0 flow %0d grant %0d at cycle %0d: %0d cycles debited before it, %0d cycles after the report, more than 2 tau and a slot ahead",
                       WINDOW_FLOW, k + 1, seen, debit, seen - accepted));
      end
      due = accepted + ((debit > WINDOW_TAU) ? debit - WINDOW_TAU : 0) + WINDOW_SLACK;
      if (!due_failed && seen > due) begin
        due_failed = 1;
        fail($sformatf("port 0 flow %0d grant %0d seen at cycle %0d, due by %0d", WINDOW_FLOW, k + 1, seen, due));
      end
      if (k > 0 && window_grant_time[k - 1] > accepted + WINDOW_BURST) begin
        longint gap;
        gap = seen - window_grant_time[k - 1];
        if (!gap_failed && (gap < WINDOW_INTERVAL * WINDOW_GRANT - width - WINDOW_SLACK ||
                            gap > WINDOW_INTERVAL * WINDOW_GRANT + width + WINDOW_SLACK)) begin
          gap_failed = 1;
          fail($sformatf("port 0 flow %0d grant %0d at cycle %0d: %0d cycles after the one before, expected %0d within a slot and %0d",
                         WINDOW_FLOW, k + 1, seen, gap, WINDOW_INTERVAL * WINDOW_GRANT, WINDOW_SLACK));
        end
      end
      check(window_grant_size[k] == WINDOW_GRANT,
            $sformatf("port 0 flow %0d grant %0d of %0d quanta, expected %0d", WINDOW_FLOW, k + 1, window_grant_size[k],
                      WINDOW_GRANT));
      increase = longint'(WINDOW_INTERVAL) * window_grant_size[k];
      debit += (increase > FLOW_INCREASE_MAX) ? FLOW_INCREASE_MAX : increase;
    end
    due = accepted + ((debit > WINDOW_TAU) ? debit - WINDOW_TAU : 0) + WINDOW_SLACK;
    check(core_cycle <= due, $sformatf("port 0 flow %0d: grant %0d due by cycle %0d, none by %0d", WINDOW_FLOW,
                                       window_grant_time.size() + 1, due, core_cycle));
    $display("INFO port 0 flow %0d: %0d grants, seen at%s cycles after the report", WINDOW_FLOW,
             window_grant_time.size(), times);
    $display("INFO port 0 flow %0d: debit led the time since the report by at most %0d cycles, 2 tau and a slot are %0d",
             WINDOW_FLOW, lead_worst, 2 * WINDOW_TAU + width);
  endtask

  // idle flows with no count, each reported once on an otherwise idle port, each granted its whole
  // backlog in one grant within the specification's latency figure
  task automatic window_bypass(int p);
    int worst;
    worst = -1;
    for (int k = 0; k < WINDOW_BYPASS_COUNT; k++) begin
      int f;
      longint deadline;
      int latency;
      f = WINDOW_BYPASS_FLOW + k;
      latency_grant_time[p][f] = -1;
      pon_wait(40 + $urandom_range(60));
      send_report(p, f, WINDOW_BYPASS_BACKLOG);
      deadline = core_cycle + 400;
      while (latency_grant_time[p][f] < 0 && core_cycle < deadline)
        @(posedge clk_pon);
      if (latency_grant_time[p][f] < 0) begin
        fail($sformatf("port %0d idle flow %0d (tau %0d) not granted within 400 cycles of its report", p, f,
                       model.tau[p]));
        continue;
      end
      check(latency_taken_pon[p][f] == latency_rise_pon[p][f] + 1,
            $sformatf("port %0d flow %0d: grant not taken at the first edge after grant_valid rose", p, f));
      latency = internal_latency(p, f);
      if (latency > worst)
        worst = latency;
      check(latency <= IDLE_LATENCY_LIMIT,
            $sformatf("port %0d idle flow %0d (tau %0d): intake to grant FIFO at most %0d cycles, the limit is %0d", p,
                      f, model.tau[p], latency, IDLE_LATENCY_LIMIT));
      core_wait(100);
      check(model.flows[p][f].grants == 1 && flow_quanta(p, f) == WINDOW_BYPASS_BACKLOG,
            $sformatf("port %0d idle flow %0d (tau %0d): %0d grants of %0d quanta in all, expected one of %0d", p, f,
                      model.tau[p], model.flows[p][f].grants, flow_quanta(p, f), WINDOW_BYPASS_BACKLOG));
    end
    $display("INFO port %0d tau %0d: idle reports granted at most %0d cycles from the intake to the grant FIFO", p,
             model.tau[p], worst);
  endtask

  // A class whose flows wait in a bin of a stopped port keeps its service pointer on that bin, so a stop of
  // more than a turn leaves the pointer a whole turn behind now and every bin of the class eligible. Port 2
  // parks flows of one class in the bin of a slot, stays stopped until a defer at its enable queues a flow at
  // now + 65,535, 2^17 cycles or more past the pointer's slot, and is then enabled with a closed group. The
  // insert clamps that deadline to the last bin of the window, one turn past the pointer, which is eligible
  // at once, so each flow is sent and deferred again from there and placed one more turn on, about a turn
  // ahead of now. No flow may therefore be sent a third time, or granted once the group opens, before that
  // slot begins. A clamp that read the deadline as before the pointer would keep the flows in the pointer's
  // bin and send them every few wheels.
  localparam int TURN_PORT = 2;
  localparam int TURN_CLASS = 2;
  localparam int TURN_FLOW = 20;
  localparam int TURN_FLOWS = 8;
  localparam int TURN_GROUP = 53;
  localparam int TURN_DEFER_DELAY = 65535;
  localparam longint TURN_PARK = 4096;
  localparam int TURN_OPEN = 500;

  bit turn_done;
  longint turn_slot;
  longint turn_enabled;
  longint turn_opened;
  longint turn_defers_before;

  initial turn_done = 0;

  task automatic window_turn();
    logic [63:0] data;
    longint park_start;
    longint enable_at;
    int bin_count;
    int park_bin;

    turn_done = 0;
    bin_count = bins_per_class();
    configure_group(TURN_GROUP, 0, 1, CLOSED_AHEAD);
    for (int k = 0; k < TURN_FLOWS; k++) begin
      configure_flow(TURN_PORT, TURN_FLOW + k, TURN_CLASS, TURN_GROUP, 0);
      first_grant_time[TURN_PORT][TURN_FLOW + k] = -1;
    end
    void'(cfg_post_write(TURN_PORT, TABLE_PORT, REG_DEFER_DELAY, 64'd0, STATUS_DONE));
    cfg_drain();

    // park with no defer delay, so each flow returns to the bin of now until the stop
    turn_slot = TURN_PARK >> model.bin_shift;
    park_bin = int'(turn_slot % bin_count);
    park_start = model.origin + TURN_PARK;
    check(core_cycle < park_start, $sformatf("turn: cycle %0d is past the start of slot %0d", core_cycle, turn_slot));
    while (core_cycle < park_start + 64)
      @(posedge clk_core);
    grant_forbid_from[TURN_PORT] = core_cycle;
    grant_forbid_until[TURN_PORT] = NEVER;
    for (int k = 0; k < TURN_FLOWS; k++)
      send_report(TURN_PORT, TURN_FLOW + k, 1);
    wait_reports_sent();
    core_wait(64);
    cfg_write(TURN_PORT, TABLE_PORT, REG_CONTROL, 64'd0);
    wait_stopped(TURN_PORT);
    report_closed[TURN_PORT] = 1;
    check(core_cycle < park_start + (longint'(1) << model.bin_shift),
          $sformatf("turn: port %0d stopped at cycle %0d, after slot %0d", TURN_PORT, core_cycle, turn_slot));
    cfg_read(TURN_PORT, TABLE_BIN, TURN_CLASS * bin_count + park_bin, data);
    check(data[27:18] == TURN_FLOWS,
          $sformatf("turn: port %0d class %0d bin %0d holds %0d flows, expected %0d", TURN_PORT, TURN_CLASS, park_bin,
                    data[27:18], TURN_FLOWS));

    // a defer at the enable or later queues its flow 2^17 cycles or more past the pointer's slot
    void'(cfg_post_write(TURN_PORT, TABLE_PORT, REG_DEFER_DELAY, 64'(TURN_DEFER_DELAY), STATUS_DONE));
    read_counter(TURN_PORT, REG_DEFERS, turn_defers_before);
    enable_at = model.origin + (turn_slot << model.bin_shift) + (longint'(1) << 17) - TURN_DEFER_DELAY + 64;
    while (core_cycle < enable_at)
      core_wait(16);
    report_closed[TURN_PORT] = 0;
    grant_forbid_until[TURN_PORT] = core_cycle;
    enable_port(TURN_PORT, 1);
    turn_enabled = core_cycle;
    core_wait(TURN_OPEN);
    configure_group(TURN_GROUP, 0, 0);
    cfg_drain();
    turn_opened = core_cycle;
    check(core_cycle - model.origin < WINDOW_BYPASS_FROM,
          $sformatf("turn: group opened at cycle %0d, after the idle reports began", core_cycle));
    $display("INFO turn: port %0d class %0d parked in slot %0d, enabled at cycle %0d with now in slot %0d, group open from cycle %0d",
             TURN_PORT, TURN_CLASS, turn_slot, turn_enabled, (turn_enabled - model.origin) >> model.bin_shift,
             turn_opened);
    turn_done = 1;
  endtask

  // each flow is sent from the pointer's bin and from the last bin of the window, and not again before the
  // slot one more turn on
  task automatic window_turn_check();
    longint defers_after;
    longint earliest;
    int granted;

    while (!turn_done)
      core_wait(16);
    read_counter(TURN_PORT, REG_DEFERS, defers_after);
    earliest = model.origin + ((turn_slot + 2 * bins_per_class() - 2) << model.bin_shift);
    granted = 0;
    for (int k = 0; k < TURN_FLOWS; k++) begin
      int f;
      f = TURN_FLOW + k;
      if (first_grant_time[TURN_PORT][f] >= 0)
        granted++;
      check(first_grant_time[TURN_PORT][f] < 0 || first_grant_time[TURN_PORT][f] >= earliest,
            $sformatf("turn: port %0d flow %0d granted at cycle %0d, before its bin's slot begins at cycle %0d",
                      TURN_PORT, f, first_grant_time[TURN_PORT][f], earliest));
    end
    check(defers_after - turn_defers_before >= TURN_FLOWS && defers_after - turn_defers_before <= 2 * TURN_FLOWS,
          $sformatf("turn: port %0d deferred %0d candidates of %0d flows after the enable, expected %0d to %0d",
                    TURN_PORT, defers_after - turn_defers_before, TURN_FLOWS, TURN_FLOWS, 2 * TURN_FLOWS));
    $display("INFO turn: port %0d: %0d defers of %0d flows, %0d granted by cycle %0d, none allowed before cycle %0d",
             TURN_PORT, defers_after - turn_defers_before, TURN_FLOWS, granted, core_cycle, earliest);
  endtask

  task automatic run_bucket_window();
    longint width;
    longint rate_accepted;
    longint defer_accepted;
    longint defers_before;
    longint defers_after;
    longint defer_window;
    longint defers_low;
    longint defers_high;
    logic [63:0] data;
    int id;

    cycle_limit = core_cycle + WINDOW_END + 6000;
    width = longint'(1) << model.bin_shift;
    power_up();
    configure_group(WINDOW_OPEN_GROUP, 0, 0);
    configure_group(WINDOW_CLOSED_GROUP, 0, 1, CLOSED_AHEAD);
    setup_port(0, 32'h1111, WINDOW_TAU, WINDOW_GRANT, 512);
    for (int p = 1; p < 3; p++)
      setup_port(p, 32'h1111, WINDOW_BYPASS_TAU[p - 1], FRAME_QUANTA, 512);
    setup_port(3, 32'h1111, WINDOW_DEFER_TAU, FRAME_QUANTA, WINDOW_DEFER_DELAY);
    configure_flow(0, WINDOW_FLOW, 0, WINDOW_OPEN_GROUP, WINDOW_INTERVAL);
    for (int p = 1; p < 3; p++)
      for (int k = 0; k < WINDOW_BYPASS_COUNT; k++)
        configure_flow(p, WINDOW_BYPASS_FLOW + k, k % CLASSES, WINDOW_OPEN_GROUP, 0);
    configure_flow(3, WINDOW_DEFER_FLOW, 0, WINDOW_CLOSED_GROUP, 0);
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    read_counter(3, REG_DEFERS, defers_before);
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);
    fork
      window_turn();
    join_none

    // rate-limited flow from frame 3
    window_active = 1;
    send_report(0, WINDOW_FLOW, BACKLOG_MAX);
    wait_reports_sent();
    rate_accepted = report_accept_time[0][WINDOW_FLOW];

    // The first verdict compares now + defer_delay with a deadline from the sweep's tat, 131,596 cycles
    // or more apart, and the second with now - 2 tau after the raise, 149,804 apart.
    wait_time_base(WINDOW_DEFER_FROM);
    send_report(3, WINDOW_DEFER_FLOW, 100);
    wait_reports_sent();
    defer_accepted = report_accept_time[3][WINDOW_DEFER_FLOW];

    // idle flows whose stored tat lags now by more than 2^17 - tau
    wait_time_base(WINDOW_BYPASS_FROM);
    latency_active = 1;
    fork
      window_bypass(1);
      window_bypass(2);
    join
    latency_active = 0;

    // each defer queues the flow at now + defer_delay, and its bin may turn eligible up to a slot early
    wait_time_base(WINDOW_END);
    id = cfg_post_read(3, TABLE_PORT, REG_DEFERS, STATUS_DONE);
    cfg_wait(id);
    defers_after = rsp_data[id][31:0];
    defer_window = rsp_time[id] - defer_accepted;
    defers_low = 1 + defer_window / (WINDOW_DEFER_DELAY + WINDOW_SLACK);
    defers_high = 1 + defer_window / (WINDOW_DEFER_DELAY - width);
    check(defers_after - defers_before >= defers_low && defers_after - defers_before <= defers_high,
          $sformatf("port 3 flow %0d: %0d defers in %0d cycles with defer delay %0d, expected %0d to %0d",
                    WINDOW_DEFER_FLOW, defers_after - defers_before, defer_window, WINDOW_DEFER_DELAY, defers_low,
                    defers_high));
    check(flow_quanta(3, WINDOW_DEFER_FLOW) == 0,
          $sformatf("port 3 flow %0d granted %0d quanta by a group that defers every candidate", WINDOW_DEFER_FLOW,
                    flow_quanta(3, WINDOW_DEFER_FLOW)));
    $display("INFO port 3 flow %0d: %0d defers in %0d cycles with defer delay %0d", WINDOW_DEFER_FLOW,
             defers_after - defers_before, defer_window, WINDOW_DEFER_DELAY);

    window_turn_check();
    window_active = 0;
    window_rate_check(rate_accepted, width);
  endtask

  // Group A defers every candidate and keeps 64 backlogged flows of each port returning at the defer delay.
  // Group B flows reported beside them enter the tail of the bin of now. A group A candidate commits the
  // whole room at its flow-word read (D6) and returns it at its verdict (D14), so a decision that takes a
  // flow starts at most every 16 cycles, and the class rotation with weights of 1 serves a class at least
  // once in four such decisions. Each group A flow or earlier group B flow queued ahead in its class
  // therefore costs a group B flow at most 64 cycles. A group A flow deferred after the group B flow's
  // insert is queued at now + 512, at a bin no earlier than its own and at its tail, so it is never ahead
  // twice.
  localparam int ROOM_HELD_FLOWS = 64;
  localparam int ROOM_FLOW = 100;
  localparam int ROOM_FLOWS = 20;
  localparam int ROOM_GAP = 200;
  localparam int ROOM_START = 2000;
  localparam int ROOM_STEP = 64;
  localparam int ROOM_SLACK = 300;
  localparam int ROOM_HELD_GROUP = 51;
  localparam int ROOM_OPEN_GROUP = 52;

  task automatic run_room();
    int held_in_class [PORTS][CLASSES];
    int room_class [PORTS][ROOM_FLOWS];
    int room_backlog [PORTS][ROOM_FLOWS];
    longint room_accepted [PORTS][ROOM_FLOWS];
    longint room_bound [PORTS][ROOM_FLOWS];
    longint defers_before [PORTS];
    longint counter;
    longint first_report;
    longint deadline;
    longint worst_all;
    bit waiting;

    cycle_limit = core_cycle + 40000;
    power_up();
    configure_group(ROOM_HELD_GROUP, 0, 1, CLOSED_AHEAD);
    configure_group(ROOM_OPEN_GROUP, 0, 0);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++)
        held_in_class[p][c] = 0;
      for (int f = 0; f < ROOM_HELD_FLOWS; f++) begin
        int c;
        c = $urandom_range(CLASSES - 1);
        held_in_class[p][c]++;
        configure_flow(p, f, c, ROOM_HELD_GROUP, 0);
      end
      for (int k = 0; k < ROOM_FLOWS; k++) begin
        room_class[p][k] = $urandom_range(CLASSES - 1);
        room_backlog[p][k] = $urandom_range(20, 1);
        configure_flow(p, ROOM_FLOW + k, room_class[p][k], ROOM_OPEN_GROUP, 0);
      end
    end
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    for (int p = 0; p < PORTS; p++)
      read_counter(p, REG_DEFERS, defers_before[p]);
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);

    // group A backlogged on every port
    for (int f = 0; f < ROOM_HELD_FLOWS; f++)
      for (int p = 0; p < PORTS; p++)
        send_report(p, f, BACKLOG_MAX);
    wait_reports_sent();
    core_wait(ROOM_START);

    // one group B flow per port every 200 cycles; the bound counts the flows queued ahead in its class
    first_report = core_cycle;
    for (int k = 0; k < ROOM_FLOWS; k++) begin
      while (core_cycle < first_report + k * ROOM_GAP)
        @(posedge clk_core);
      for (int p = 0; p < PORTS; p++) begin
        first_grant_time[p][ROOM_FLOW + k] = -1;
        send_report(p, ROOM_FLOW + k, room_backlog[p][k]);
      end
      wait_reports_sent();
      for (int p = 0; p < PORTS; p++) begin
        int ahead;
        ahead = held_in_class[p][room_class[p][k]];
        for (int j = 0; j < k; j++)
          if (room_class[p][j] == room_class[p][k] && first_grant_time[p][ROOM_FLOW + j] < 0)
            ahead++;
        room_accepted[p][k] = report_accept_time[p][ROOM_FLOW + k];
        room_bound[p][k] = ROOM_STEP * (ahead + 1) + ROOM_SLACK;
      end
    end

    // wait up to a frame for the last of them, so that the figure is seen on a design that misses it
    deadline = core_cycle + FRAME_CYCLES + 1000;
    do begin
      core_wait(16);
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < ROOM_FLOWS; k++)
          if (flow_quanta(p, ROOM_FLOW + k) < room_backlog[p][k])
            waiting = 1;
    end while (waiting && core_cycle < deadline);
    core_wait(200);

    worst_all = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint worst;
      int worst_flow;
      int missing;
      worst = 0;
      worst_flow = -1;
      missing = 0;
      for (int k = 0; k < ROOM_FLOWS; k++) begin
        int f;
        longint wait_cycles;
        f = ROOM_FLOW + k;
        wait_cycles = (first_grant_time[p][f] < 0) ? core_cycle - room_accepted[p][k]
                                                    : first_grant_time[p][f] - room_accepted[p][k];
        if (first_grant_time[p][f] < 0)
          missing++;
        if (wait_cycles > worst) begin
          worst = wait_cycles;
          worst_flow = f;
        end
        check(first_grant_time[p][f] >= 0 && wait_cycles <= room_bound[p][k],
              $sformatf("port %0d group B flow %0d (class %0d): %s %0d cycles after its report, the bound is %0d", p,
                        f, room_class[p][k], (first_grant_time[p][f] < 0) ? "no grant" : "first grant", wait_cycles,
                        room_bound[p][k]));
        check(flow_quanta(p, f) == room_backlog[p][k],
              $sformatf("port %0d group B flow %0d: %0d quanta granted, expected %0d", p, f, flow_quanta(p, f),
                        room_backlog[p][k]));
      end
      if (worst > worst_all)
        worst_all = worst;
      read_counter(p, REG_DEFERS, counter);
      check(counter - defers_before[p] > 0, $sformatf("port %0d deferred no group A candidate", p));
      $display("INFO port %0d: group A flows by class %0d %0d %0d %0d, %0d defers; group B worst wait %0d cycles (flow %0d), %0d flows not granted",
               p, held_in_class[p][0], held_in_class[p][1], held_in_class[p][2], held_in_class[p][3],
               counter - defers_before[p], worst, worst_flow, missing);
    end
    $display("INFO group B flows: worst wait %0d cycles from the report to the first grant", worst_all);
  endtask

  // steady demand. each flow's ONU receives a fixed number of quanta at each frame start and reports its
  // whole queue once a frame, and its queue falls by a grant's size in the frame the grant is for
  localparam int STEADY_FLOWS = 6;
  localparam int STEADY_PORT [STEADY_FLOWS] = '{0, 0, 1, 2, 3, 3};
  localparam int STEADY_FLOW [STEADY_FLOWS] = '{200, 201, 210, 220, 230, 231};
  localparam int STEADY_CLASS [STEADY_FLOWS] = '{0, 1, 2, 3, 1, 3};
  localparam int STEADY_DEMAND [STEADY_FLOWS] = '{10, 3, 25, 40, 7, 16};
  localparam int STEADY_INTERVAL [STEADY_FLOWS] = '{0, 100, 16, 8, 40, 0};
  localparam int STEADY_OFFSET [STEADY_FLOWS] = '{150, 400, 250, 300, 200, 500};
  localparam int STEADY_MAX_GRANT [PORTS] = '{16, 16, 32, 8};
  localparam int STEADY_STARTUP = 4;
  localparam int STEADY_LAG_FRAMES = 6;
  localparam int STEADY_SHOWN = 16;
  localparam int STEADY_MAX_FRAMES = 4096;

  bit steady_active;
  int steady_first;
  int steady_frames;
  int steady_granted [STEADY_FLOWS];
  int steady_granted_for [STEADY_FLOWS][STEADY_MAX_FRAMES];
  int steady_lag_worst [STEADY_FLOWS];
  int steady_lag_frame [STEADY_FLOWS];
  bit steady_lag_failed [STEADY_FLOWS];
  bit steady_twice_failed [STEADY_FLOWS];

  initial steady_active = 0;

  // quanta that have reached the ONU by the start of steady frame k
  function automatic int steady_arrived(int i, int k);
    return (k < 0) ? 0 : STEADY_DEMAND[i] * (k + 1);
  endfunction

  // Every quantum is granted for a frame at most six after the frame it arrived in, so its grant is formed
  // by the end of the fifth. Seven applies only to a report judged before the port's frame start, and these
  // reports come 150 cycles or more after it. Before the report of frame k the grants of frame k - 1 are all
  // seen, which covers the arrivals up to frame k - 6.
  function automatic int steady_lag_allowed(int i);
    return STEADY_LAG_FRAMES * STEADY_DEMAND[i];
  endfunction

  function automatic int steady_frame_now();
    return model.clock.index_at(core_cycle) - steady_first;
  endfunction

  // a grant for frame g was decided while g - 1 was current, from a report that held at most the
  // quanta that had arrived by then
  function automatic void steady_grant(int p, int flow, int frame, int size);
    int i;
    int step;
    int target;
    i = -1;
    for (int k = 0; k < STEADY_FLOWS; k++)
      if (STEADY_PORT[k] == p && STEADY_FLOW[k] == flow)
        i = k;
    if (!steady_active || i < 0)
      return;
    step = frame_add(frame, -model.clock.number_at(core_cycle));
    if (step >= FRAME_NUMBERS / 2)
      step -= FRAME_NUMBERS;
    target = steady_frame_now() + step;
    steady_granted[i] += size;
    if (target >= 0 && target < STEADY_MAX_FRAMES)
      steady_granted_for[i][target] += size;
    check(step >= 0 && step <= 1, $sformatf("steady: port %0d flow %0d granted for frame %0d in frame %0d", p,
                                            flow, frame, model.clock.number_at(core_cycle)));
    if (!steady_twice_failed[i] && steady_granted[i] > steady_arrived(i, target - 1)) begin
      steady_twice_failed[i] = 1;
      fail($sformatf("steady: port %0d flow %0d frame %0d: %0d quanta granted in all, only %0d arrived by frame %0d",
                     p, flow, target, steady_granted[i], steady_arrived(i, target - 1), target - 1));
    end
  endfunction

  // queue as the ONU reports it in frame k, after the grants for frames up to k have been used
  function automatic int steady_queue(int i, int k);
    int used;
    used = 0;
    for (int j = 0; j <= k && j < STEADY_MAX_FRAMES; j++)
      used += steady_granted_for[i][j];
    return steady_arrived(i, k) - used;
  endfunction

  function automatic void steady_check_lag(int i, int k);
    int lag;
    lag = steady_arrived(i, k) - steady_granted[i];
    if (k < STEADY_STARTUP)
      return;
    if (lag > steady_lag_worst[i]) begin
      steady_lag_worst[i] = lag;
      steady_lag_frame[i] = k;
    end
    if (!steady_lag_failed[i] && lag > steady_lag_allowed(i)) begin
      steady_lag_failed[i] = 1;
      fail({$sformatf("steady: port %0d flow %0d frame %0d: %0d quanta granted of %0d arrived, %0d behind, ",
                      STEADY_PORT[i], STEADY_FLOW[i], k, steady_granted[i], steady_arrived(i, k), lag),
            $sformatf("more than %0d (%0d frames of demand %0d)", steady_lag_allowed(i), STEADY_LAG_FRAMES,
                      STEADY_DEMAND[i])});
    end
  endfunction

  task automatic steady_read_flows(int k);
    int id [STEADY_FLOWS];
    for (int i = 0; i < STEADY_FLOWS; i++)
      id[i] = cfg_post_read(STEADY_PORT[i], TABLE_FLOW, STEADY_FLOW[i], STATUS_DONE);
    for (int i = 0; i < STEADY_FLOWS; i++) begin
      cfg_wait(id[i]);
      $display("%s%s", $sformatf("INFO steady frame %0d port %0d flow %0d: queue %0d, granted %0d of %0d, ", k,
                                 STEADY_PORT[i], STEADY_FLOW[i], steady_queue(i, k), steady_granted[i],
                                 steady_arrived(i, k)),
               $sformatf("flow word backlog %0d outstanding %0d tag %0d", rsp_data[id[i]][32:22],
                         rsp_data[id[i]][43:33], rsp_data[id[i]][45:44]));
    end
  endtask

  task automatic run_steady();
    int frame_cycles;
    int order [$];
    longint frame_start;

    if (!$value$plusargs("frames=%d", steady_frames))
      steady_frames = 32;
    if (!$value$plusargs("frame_cycles=%d", frame_cycles))
      frame_cycles = 800;
    if (steady_frames > STEADY_MAX_FRAMES - 2)
      steady_frames = STEADY_MAX_FRAMES - 2;
    cycle_limit = longint'(steady_frames + 2) * frame_cycles + 20000;
    power_up();
    for (int p = 0; p < PORTS; p++)
      setup_port(p, 32'h1111, 0, STEADY_MAX_GRANT[p], 512);
    configure_group(0, 0, 0);
    for (int i = 0; i < STEADY_FLOWS; i++) begin
      configure_flow(STEADY_PORT[i], STEADY_FLOW[i], STEADY_CLASS[i], 0, STEADY_INTERVAL[i]);
      steady_granted[i] = 0;
      steady_lag_worst[i] = 0;
      steady_lag_frame[i] = -1;
      steady_lag_failed[i] = 0;
      steady_twice_failed[i] = 0;
      for (int k = 0; k < STEADY_MAX_FRAMES; k++)
        steady_granted_for[i][k] = 0;
    end
    cfg_drain();
    frame_sync();
    core_wait(32);
    calibrate_frames();
    for (int p = 0; p < PORTS; p++)
      enable_port(p, 1);

    // reports in the order of their offsets in the frame
    for (int i = 0; i < STEADY_FLOWS; i++)
      order.push_back(i);
    order.sort() with (STEADY_OFFSET[item]);

    $display("INFO steady: %0d frames of %0d cycles, start-up %0d frames", steady_frames, frame_cycles,
             STEADY_STARTUP);
    for (int k = 0; k < steady_frames; k++) begin
      frame_sync();
      core_wait(8);
      if (k == 0) begin
        steady_first = model.clock.index_at(core_cycle);
        steady_active = 1;
      end
      frame_start = core_cycle;
      check(steady_frame_now() == k, $sformatf("steady: frame %0d started as bench frame %0d", k,
                                                steady_frame_now()));
      if (k > 0 && k % 50 == 0)
        steady_read_flows(k);
      foreach (order[n]) begin
        int i;
        int queue;
        i = order[n];
        while (core_cycle < frame_start + STEADY_OFFSET[i])
          @(posedge clk_core);
        steady_check_lag(i, k);
        queue = steady_queue(i, k);
        if (queue < 0)
          queue = 0;
        if (queue > BACKLOG_MAX)
          queue = BACKLOG_MAX;
        send_report(STEADY_PORT[i], STEADY_FLOW[i], queue);
      end
      while (core_cycle < frame_start + frame_cycles - 8)
        @(posedge clk_core);
    end
    frame_sync();
    core_wait(200);
    steady_active = 0;
    steady_read_flows(steady_frames);

    // per flow: demand and grants over the frames after the start-up
    for (int i = 0; i < STEADY_FLOWS; i++) begin
      string shown;
      int granted_after;
      shown = "";
      granted_after = 0;
      for (int k = 0; k <= steady_frames && k < STEADY_MAX_FRAMES; k++) begin
        if (k < STEADY_SHOWN)
          shown = {shown, $sformatf(" %0d", steady_granted_for[i][k])};
        if (k > STEADY_STARTUP)
          granted_after += steady_granted_for[i][k];
      end
      $display("INFO steady port %0d flow %0d granted for frames 0 to %0d:%s", STEADY_PORT[i], STEADY_FLOW[i],
               STEADY_SHOWN - 1, shown);
      $display("%s%s", $sformatf("BENCH steady port %0d flow %0d class %0d: demand %0d a frame, granted %0.2f ",
                                 STEADY_PORT[i], STEADY_FLOW[i], STEADY_CLASS[i], STEADY_DEMAND[i],
                                 real'(granted_after) / (steady_frames - STEADY_STARTUP)),
               $sformatf("a frame in frames %0d to %0d, %0d of %0d in all, worst lag %0d at frame %0d (allowed %0d)",
                         STEADY_STARTUP + 1, steady_frames, steady_granted[i], steady_arrived(i, steady_frames - 1),
                         steady_lag_worst[i], steady_lag_frame[i], steady_lag_allowed(i)));
    end
  endtask

  // A class whose flows wait in their bins while the port is stopped keeps its service pointer on the first
  // of those bins. Sixteen flows of one class on port 1, with tau 0 and a maximum grant of 60, are reported
  // with backlogs of 120, granted 60 quanta at once, and wait for the rest with deadlines one debit of 3,000
  // to 59,700 cycles after that grant. The port is stopped until now is 2^18 cycles and two to three slots
  // past the earliest deadline, a lag that reads as two or three slots modulo 2^18, and is then enabled
  // again. Every deadline has passed, so every bin of the class is eligible ("Interface", section "Bins and
  // decisions") and each flow's second grant comes within LONG_STOP_LIMIT cycles of the enable: sixteen
  // decisions four cycles apart, the grant latency and the grant FIFO's crossing, less than a slot. A pointer
  // whose window shrank to the lag read modulo 2^18 leaves the other bins a turn ahead, and their flows are
  // granted over most of a turn.
  localparam int LONG_STOP_PORT = 1;
  localparam int LONG_STOP_CLASS = 1;
  localparam int LONG_STOP_FLOW = 200;
  localparam int LONG_STOP_FLOWS = 16;
  localparam int LONG_STOP_GROUP = 60;
  localparam int LONG_STOP_GRANT = 60;
  localparam int LONG_STOP_LIMIT = 150;

  function automatic int long_stop_interval(int k);
    return 50 + 63 * k;
  endfunction

  task automatic run_long_stop();
    int flows [$];
    int expected [$];
    longint earliest;
    longint enable_at;
    longint enabled;
    longint worst;
    int worst_flow;
    int late;

    cycle_limit = core_cycle + (longint'(1) << 18) + 160000;
    power_up();
    configure_group(LONG_STOP_GROUP, 0, 0);
    setup_port(LONG_STOP_PORT, 32'h1111, 0, LONG_STOP_GRANT, 512);
    for (int k = 0; k < LONG_STOP_FLOWS; k++) begin
      configure_flow(LONG_STOP_PORT, LONG_STOP_FLOW + k, LONG_STOP_CLASS, LONG_STOP_GROUP, long_stop_interval(k));
      flows.push_back(LONG_STOP_FLOW + k);
      expected.push_back(LONG_STOP_GRANT);
    end
    cfg_drain();
    enable_port(LONG_STOP_PORT, 1);

    // first grants in frame 3, each of the maximum grant
    foreach (flows[k])
      send_report(LONG_STOP_PORT, flows[k], 2 * LONG_STOP_GRANT);
    wait_reports_sent();
    reach_quanta(LONG_STOP_PORT, flows, expected, 4000);
    settle_quanta(64);
    earliest = NEVER;
    foreach (flows[k]) begin
      longint deadline;
      deadline = model.flows[LONG_STOP_PORT][flows[k]].last_grant_time + longint'(long_stop_interval(k)) * LONG_STOP_GRANT;
      if (deadline < earliest)
        earliest = deadline;
    end

    // stop, then hold until now is 2^18 cycles and two and a half slots past the earliest deadline
    grant_forbid_from[LONG_STOP_PORT] = core_cycle;
    grant_forbid_until[LONG_STOP_PORT] = NEVER;
    cfg_write(LONG_STOP_PORT, TABLE_PORT, REG_CONTROL, 64'd0);
    wait_stopped(LONG_STOP_PORT);
    report_closed[LONG_STOP_PORT] = 1;
    check(core_cycle < earliest - 1000,
          $sformatf("long stop: port %0d stopped at cycle %0d, less than 1,000 cycles before the earliest deadline at %0d",
                    LONG_STOP_PORT, core_cycle, earliest));
    enable_at = earliest + (longint'(1) << 18) + ((longint'(5) << model.bin_shift) >> 1);
    while (core_cycle < enable_at)
      core_wait(16);
    report_closed[LONG_STOP_PORT] = 0;
    grant_forbid_until[LONG_STOP_PORT] = core_cycle;
    enabled = core_cycle;
    enable_port(LONG_STOP_PORT, 1);
    $display("INFO long stop: port %0d stopped from cycle %0d to %0d, %0d cycles past the earliest deadline at %0d",
             LONG_STOP_PORT, grant_forbid_from[LONG_STOP_PORT], enabled, enabled - earliest, earliest);

    // every second grant within the limit of the enable
    foreach (expected[k])
      expected[k] = 2 * LONG_STOP_GRANT;
    reach_quanta(LONG_STOP_PORT, flows, expected, 70000);
    worst = -1;
    worst_flow = -1;
    late = 0;
    foreach (flows[k]) begin
      longint taken;
      taken = model.flows[LONG_STOP_PORT][flows[k]].last_grant_time - enabled;
      if (flow_quanta(LONG_STOP_PORT, flows[k]) < 2 * LONG_STOP_GRANT)
        taken = core_cycle - enabled;
      if (taken > worst) begin
        worst = taken;
        worst_flow = flows[k];
      end
      if (taken > LONG_STOP_LIMIT)
        late++;
    end
    check(late == 0,
          $sformatf("long stop: port %0d: %0d of %0d flows due before the enable granted more than %0d cycles after it, the last (flow %0d) %0d cycles after",
                    LONG_STOP_PORT, late, LONG_STOP_FLOWS, LONG_STOP_LIMIT, worst_flow, worst));
    $display("INFO long stop: port %0d: the %0d flows' second grants came at most %0d cycles after the enable (flow %0d), the limit is %0d",
             LONG_STOP_PORT, LONG_STOP_FLOWS, worst, worst_flow, LONG_STOP_LIMIT);
    settle_quanta(400);
  endtask

  // main
  initial begin
    string skipped;
    model = new();
    void'($value$plusargs("failures_shown=%d", model.error_limit));
    for (int p = 0; p < PORTS; p++)
      framer[p] = new(model, p);

    // a framer duty left out, to see the case that needs it fail
    if ($value$plusargs("framer_skip=%s", skipped))
      for (int p = 0; p < PORTS; p++)
        case (skipped)
          "report_wait": framer[p].report_wait = 0;
          "grant_delivery": framer[p].grant_delivery = 0;
          "relock_grants": framer[p].relock_grants = 0;
          "relock_reports": framer[p].relock_reports = 0;
          default: fail($sformatf("unknown framer duty %s", skipped));
        endcase
    rst_core_n = 0;
    rst_pon_n = 0;
    core_wait(2);
    $display("INFO run %s, clk_core %0.3f ns, clk_pon %0.3f ns", test_name, period_core, period_pon);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "config": run_config();
      "reset_core": run_reset_core();
      "reset_pon": run_reset_pon();
      "defer": run_defer();
      "one_bin": run_one_bin();
      "meetings": run_meetings();
      "stop": run_stop();
      "idle_refill": run_idle_refill();
      "steady": run_steady();
      "bucket_window": run_bucket_window();
      "room": run_room();
      "long_stop": run_long_stop();
      "bucket_room": begin
        run_bucket_window();
        run_room();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    cfg_drain();
    finish_run();
  end

endmodule
