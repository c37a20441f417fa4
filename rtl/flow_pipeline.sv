module flow_pipeline
  import port_scheduler_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_early_n,
  input  logic                 scan_en,

  input  logic [1:0]           phase,
  input  logic [1:0]           wheel,
  input  logic [TIME_BITS-1:0] now,
  input  logic [1:0]           current_tag,
  input  logic [15:0]          tau,
  input  logic [15:0]          defer_delay,
  input  logic                 run,

  // sweep
  output logic                 sweep_active,
  output logic [8:0]           sweep_index,
  output logic                 sweep_done,

  // reports from the intake
  input  logic                 report_valid,
  input  logic [31:0]          report_data,
  output logic                 report_pop,

  // configuration access to the flow table
  input  logic                 config_valid,
  input  logic                 config_write,
  input  logic [8:0]           config_index,
  input  logic [63:0]          config_data,
  output logic                 config_done,
  output logic [63:0]          config_read_data,

  // bins
  input  logic                 dequeue_valid,
  input  logic [8:0]           dequeue_flow,
  output logic                 report_insert_valid,
  output logic [8:0]           report_insert_flow,
  output logic [1:0]           report_insert_class,
  output logic [TIME_BITS-1:0] report_insert_deadline,
  output logic                 requeue_insert_valid,
  output logic [8:0]           requeue_insert_flow,
  output logic [1:0]           requeue_insert_class,
  output logic [TIME_BITS-1:0] requeue_insert_deadline,

  // slot and credits
  input  logic                 decision_start,
  input  logic                 slot_open,
  input  logic                 bypass_credit,
  input  logic                 frame_room,
  input  logic [10:0]          size_limit,
  input  logic                 limit_is_room,
  output logic                 room_spent,
  output logic                 bypass_start,
  output logic                 commit_valid,
  output logic [10:0]          commit_size,

  // candidate, sampled by the shaper link at the end of phase 0
  output logic                 candidate_valid,
  output logic [8:0]           candidate_flow,
  output logic [7:0]           candidate_group,
  output logic [10:0]          candidate_size,

  // verdict in phase 2
  input  logic                 verdict_valid,
  input  logic                 verdict_pass,
  input  logic                 grant_path_alive,
  output logic                 release_valid,
  output logic                 release_pass,
  output logic                 release_deferred,
  output logic [10:0]          release_size,
  output logic [8:0]           release_flow,
  output logic                 writeback_valid,
  input  logic [1:0]           building_tag,

  output logic                 busy
);

  localparam int ENTRIES = 4;
  localparam int REFRESH_WHEELS = 7;
  localparam logic [15:0] PRODUCT_LIMIT = 16'd64512;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_REPORT = 2'd1;
  localparam logic [1:0] OP_REFRESH = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  // flow table
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_bit_mask;
  logic [63:0] sram_read_data;
  logic [63:0] captured;

  sram_flow u_sram (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_write_data),
    .bit_mask  (sram_bit_mask),
    .read_data (sram_read_data)
  );

  // read data capture, no logic in front
  always_ff @(posedge clk) begin
    captured <= sram_read_data;
  end

  // time helpers
  // bucket times are kept modulo 2^18, and only a time's distance from now
  // is sure to fit the signed window. two times are therefore compared by
  // their sides of now first, and by their difference only on the same side
  logic [TIME_BITS-1:0] now_here;
  logic [TIME_BITS-1:0] now_minus_tau;
  logic [TIME_BITS-1:0] now_plus_tau;
  logic [TIME_BITS-1:0] slot_end_plus_tau;
  logic [TIME_BITS-1:0] now_plus_defer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_here <= '0;
      now_minus_tau <= '0;
      now_plus_tau <= '0;
      slot_end_plus_tau <= '0;
      now_plus_defer <= '0;
    end else begin
      now_here <= now + 18'd1;
      now_minus_tau <= now + 18'd1 - {2'd0, tau};
      now_plus_tau <= now + 18'd1 + {2'd0, tau};
      slot_end_plus_tau <= {now[TIME_BITS-1:SLOT_SHIFT], {SLOT_SHIFT{1'b1}}} + {2'd0, tau};
      now_plus_defer <= now + 18'd1 + {2'd0, defer_delay};
    end
  end

  function automatic logic earlier(input logic [TIME_BITS-1:0] value, input logic [TIME_BITS-1:0] limit);
    logic [TIME_BITS-1:0] difference;
    difference = value - limit;
    return difference[TIME_BITS-1];
  endfunction

  // the access rule tat >= now - tau, where now - tau is never ahead of now
  function automatic logic [TIME_BITS-1:0] raise(input logic [TIME_BITS-1:0] tat, input logic [TIME_BITS-1:0] floor,
                                                 input logic [TIME_BITS-1:0] here);
    return (earlier(tat, here) && earlier(tat, floor)) ? floor : tat;
  endfunction

  function automatic logic not_after(input logic [TIME_BITS-1:0] value, input logic [TIME_BITS-1:0] limit);
    logic [TIME_BITS-1:0] difference;
    difference = value - limit;
    return difference[TIME_BITS-1] || (difference == '0);
  endfunction

  // a count is stale once its tag is two frames behind the current frame,
  // which is two ahead modulo 4
  function automatic logic stale(input logic [1:0] tag, input logic [1:0] frame);
    return tag == 2'(frame + 2'd2);
  endfunction

  function automatic logic [10:0] smallest(input logic [10:0] first, input logic [10:0] second);
    return (first < second) ? first : second;
  endfunction

  // sweep after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == 9'd511) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // in-flight buffer, one entry per shaper slot of the wheel count
  logic [ENTRIES-1:0] entry_valid;
  logic [8:0]         entry_flow [ENTRIES];
  flow_word_t         entry_word [ENTRIES];
  logic [10:0]        entry_size [ENTRIES];
  logic [ENTRIES-1:0] entry_sent;
  logic [15:0]        entry_product [ENTRIES];

  // report slot stages
  logic        report_turn;
  logic        refresh_due;
  logic        refresh_yielded;
  logic [3:0]  refresh_wheels;
  logic [8:0]  refresh_flow;
  logic [1:0]  slot_op;
  logic        slot_write_only;
  logic [8:0]  slot_flow;
  logic [10:0] slot_backlog;
  logic        slot_read;
  logic        slot_output;
  logic        slot_compute;

  logic [1:0]  select_op;
  logic [8:0]  select_flow;

  // a due refresh gives way once to a waiting report and then goes ahead of
  // everything in the next wheel. a lone report therefore never waits for a
  // refresh, and every flow is still visited within 512 refreshes plus one wheel
  logic report_waiting;
  logic refresh_now;

  assign report_waiting = report_valid && run;
  assign refresh_now = refresh_due && (refresh_yielded || !report_waiting);

  always_comb begin
    select_op = OP_NONE;
    select_flow = report_data[8:0];
    if (sweep_active) begin
      select_op = OP_NONE;
    end else if (refresh_now) begin
      select_op = OP_REFRESH;
      select_flow = refresh_flow;
    end else if (refresh_due) begin
      select_op = OP_REPORT;
    end else if (config_valid && !(slot_read || slot_output || slot_compute) && (report_turn || !report_waiting)) begin
      select_op = OP_CONFIG;
      select_flow = config_index;
    end else if (report_waiting) begin
      select_op = OP_REPORT;
    end
  end

  assign report_pop = (phase == 2'd1) && (select_op == OP_REPORT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_turn <= 1'b0;
      refresh_due <= 1'b0;
      refresh_yielded <= 1'b0;
      refresh_wheels <= '0;
      refresh_flow <= '0;
      slot_op <= OP_NONE;
      slot_write_only <= 1'b0;
      slot_flow <= '0;
      slot_backlog <= '0;
      slot_read <= 1'b0;
      slot_output <= 1'b0;
      slot_compute <= 1'b0;
    end else begin
      if (phase == 2'd1) begin
        if (refresh_wheels == 4'(REFRESH_WHEELS - 1)) begin
          refresh_wheels <= '0;
        end else begin
          refresh_wheels <= refresh_wheels + 1'b1;
        end
        if (select_op == OP_REFRESH) begin
          refresh_due <= 1'b0;
          refresh_yielded <= 1'b0;
          refresh_flow <= refresh_flow + 1'b1;
        end else if (refresh_due) begin
          refresh_yielded <= 1'b1;
        end else if ((refresh_wheels == 4'(REFRESH_WHEELS - 1)) && !sweep_active) begin
          refresh_due <= 1'b1;
        end
        if (select_op == OP_CONFIG) begin
          report_turn <= 1'b0;
        end else if (select_op == OP_REPORT) begin
          report_turn <= 1'b1;
        end
        slot_op <= select_op;
        slot_flow <= select_flow;
        slot_write_only <= config_write;
        slot_backlog <= report_data[19:9];
      end
      slot_read <= (phase == 2'd1) && (select_op != OP_NONE);
      slot_output <= slot_read;
      slot_compute <= slot_output;
    end
  end

  // forwarding into the report slot
  // the newest copy of a flow in flight is its buffer entry. a verdict
  // written back in the previous cycle has not reached the word read in
  // phase 2, so its fields are taken from the write register
  logic [ENTRIES-1:0] slot_hits;
  logic               slot_in_flight;
  logic               slot_forwarded;
  flow_word_t         slot_forward_word;
  logic               verdict_written;
  logic [8:0]         verdict_written_flow;
  flow_word_t         verdict_written_word;
  flow_word_t         slot_word;
  flow_word_t         slot_new;
  logic [TIME_BITS-1:0] slot_tat;
  logic               slot_stale;
  logic               slot_taken;
  logic [10:0]        slot_outstanding;
  logic [10:0]        slot_backlog_new;
  logic               slot_more;
  logic               slot_within;
  logic               slot_due;
  logic               slot_queue;
  logic               slot_write;
  logic               bypass_allowed;
  logic [10:0]        bypass_size;
  logic               bypass_owned;
  logic               owned_next;

  // the flow compares are made in phase 3 against the entries as they stand
  // after that cycle's release. the forwarded word is registered there too,
  // since no entry changes between phase 3 and the compute in phase 0
  logic [ENTRIES-1:0] hits_ahead;
  logic               verdict_ahead;
  flow_word_t         forward_ahead;

  always_comb begin
    hits_ahead = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hits_ahead[e] = entry_valid[e] && (entry_flow[e] == slot_flow) && (2'(wheel + 2'd3) != e[1:0]);
    end
  end

  assign verdict_ahead = verdict_written && (verdict_written_flow == slot_flow);

  always_comb begin
    forward_ahead = verdict_written_word;
    for (int e = 0; e < ENTRIES; e++) begin
      if (hits_ahead[e]) begin
        forward_ahead = entry_word[e];
        forward_ahead.state = STATE_IN_FLIGHT;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_hits <= '0;
      slot_in_flight <= 1'b0;
      slot_forwarded <= 1'b0;
      slot_forward_word <= '0;
    end else if (phase == 2'd3) begin
      slot_hits <= slot_output ? hits_ahead : '0;
      slot_in_flight <= slot_output && (|hits_ahead);
      slot_forwarded <= slot_output && ((|hits_ahead) || verdict_ahead);
      slot_forward_word <= forward_ahead;
    end
  end

  // configuration fields come from the entry of a flow in flight, the others
  // from whichever copy is newest
  always_comb begin
    slot_word = flow_word_t'(captured);
    if (slot_in_flight) begin
      slot_word.class_id = slot_forward_word.class_id;
      slot_word.group = slot_forward_word.group;
      slot_word.interval = slot_forward_word.interval;
    end
    if (slot_forwarded) begin
      slot_word.state = slot_forward_word.state;
      slot_word.backlog = slot_forward_word.backlog;
      slot_word.outstanding = slot_forward_word.outstanding;
      slot_word.tag = slot_forward_word.tag;
      slot_word.tat = slot_forward_word.tat;
    end
  end

  // backlog rule and bypass size
  // a report is taken only when the count is zero or stale in the current
  // frame, and is otherwise ignored. the compares of both backlogs with the
  // size limit run beside the count test
  assign slot_stale = stale(slot_word.tag, current_tag);
  assign slot_taken = (slot_word.outstanding == 11'd0) || slot_stale;
  assign slot_outstanding = slot_stale ? 11'd0 : slot_word.outstanding;
  assign slot_backlog_new = ((slot_op == OP_REPORT) && slot_taken) ? slot_backlog : slot_word.backlog;
  assign slot_more = (slot_taken ? slot_backlog : slot_word.backlog) != 11'd0;
  assign slot_within = slot_taken ? (slot_backlog < size_limit) : (slot_word.backlog < size_limit);
  assign bypass_size = slot_within ? slot_backlog_new : size_limit;

  assign slot_tat = raise(slot_word.tat, now_minus_tau, now_here);
  assign slot_due = earlier(slot_word.tat, now_here) || not_after(slot_word.tat, now_plus_tau);
  assign slot_queue = (slot_op == OP_REPORT) && (slot_word.state == STATE_IDLE) && slot_more;

  // the shaper slot of this wheel belongs to a decision started two wheels ago
  assign bypass_allowed = slot_compute && (slot_op == OP_REPORT) && run && slot_open && !bypass_owned
                       && bypass_credit && frame_room;
  assign bypass_start = bypass_allowed && slot_queue && slot_due;

  always_comb begin
    slot_new = slot_word;
    slot_new.tat = slot_tat;
    slot_new.outstanding = slot_outstanding;
    if (slot_op == OP_REPORT) begin
      slot_new.backlog = slot_backlog_new;
      if (slot_taken) begin
        slot_new.outstanding = 11'd0;
      end
      if (slot_queue) begin
        slot_new.state = bypass_start ? STATE_IN_FLIGHT : STATE_QUEUED;
      end
    end
  end

  // a report or refresh of a flow in flight writes the newest copy to the
  // entry and to the table alike, and the verdict later overwrites the table
  assign slot_write = slot_compute
                   && (((slot_op == OP_CONFIG) && slot_write_only) || (slot_op == OP_REPORT) || (slot_op == OP_REFRESH));

  assign config_done = slot_compute && (slot_op == OP_CONFIG);
  assign config_read_data = slot_forwarded ? slot_word : captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_insert_valid <= 1'b0;
      report_insert_flow <= '0;
      report_insert_class <= '0;
      report_insert_deadline <= '0;
      owned_next <= 1'b0;
      bypass_owned <= 1'b0;
    end else begin
      report_insert_valid <= slot_compute && slot_queue && !bypass_start;
      if (slot_compute && slot_queue) begin
        report_insert_flow <= slot_flow;
        report_insert_class <= slot_word.class_id;
        report_insert_deadline <= slot_tat - {2'd0, tau};
      end
      if (phase == 2'd0) begin
        owned_next <= decision_start;
        bypass_owned <= owned_next;
      end
    end
  end

  // dequeue read, phase 0, and candidate, phase 2
  logic        dequeue_read;
  logic        dequeue_output;
  logic        dequeue_compute;
  logic [8:0]  dequeue_flow_q;
  logic        slot_written;
  logic [8:0]  slot_written_flow;
  logic [63:0] slot_written_data;
  logic        slot_written_config;
  flow_word_t  dequeue_word;
  logic [TIME_BITS-1:0] dequeue_tat;
  logic [10:0] dequeue_size;
  logic        dequeue_due;
  logic        dequeue_candidate;
  logic        pending_valid;
  logic [8:0]  pending_flow;
  logic [7:0]  pending_group;
  logic [10:0] pending_size;

  logic dequeue_merge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_merge <= 1'b0;
    end else begin
      dequeue_merge <= dequeue_output && slot_written && (slot_written_flow == dequeue_flow_q);
    end
  end

  always_comb begin
    dequeue_word = flow_word_t'(captured);
    if (dequeue_merge) begin
      if (slot_written_config) begin
        dequeue_word = flow_word_t'((captured & ~CONFIG_MASK) | (slot_written_data & CONFIG_MASK));
      end else begin
        dequeue_word = flow_word_t'((captured & CONFIG_MASK) | (slot_written_data & ~CONFIG_MASK));
      end
    end
  end

  // the tests run on the read word and on the written word side by side,
  // and the merge selects their results, which keeps the merge select off
  // the time compares. only the dynamic fields hold the tat and backlog
  flow_word_t captured_word;
  flow_word_t written_word;
  logic       written_dynamic;
  logic [TIME_BITS-1:0] captured_tat;
  logic [TIME_BITS-1:0] written_tat;
  logic       captured_due;
  logic       written_due;
  logic       captured_within;
  logic       written_within;
  logic       dequeue_within;
  logic       dequeue_more;

  assign captured_word = flow_word_t'(captured);
  assign written_word = flow_word_t'(slot_written_data);
  assign written_dynamic = dequeue_merge && !slot_written_config;

  assign captured_tat = raise(captured_word.tat, now_minus_tau, now_here);
  assign written_tat = raise(written_word.tat, now_minus_tau, now_here);
  assign dequeue_tat = written_dynamic ? written_tat : captured_tat;

  assign captured_due = earlier(captured_word.tat, now_here) || not_after(captured_word.tat, slot_end_plus_tau);
  assign written_due = earlier(written_word.tat, now_here) || not_after(written_word.tat, slot_end_plus_tau);
  assign dequeue_due = written_dynamic ? written_due : captured_due;

  assign captured_within = captured_word.backlog < size_limit;
  assign written_within = written_word.backlog < size_limit;
  assign dequeue_within = written_dynamic ? written_within : captured_within;
  assign dequeue_size = dequeue_within ? dequeue_word.backlog : size_limit;

  assign dequeue_more = written_dynamic ? (written_word.backlog != 11'd0) : (captured_word.backlog != 11'd0);
  assign dequeue_candidate = dequeue_due && dequeue_more && (size_limit != 11'd0);

  // a candidate sized to the whole uncommitted room leaves none for the
  // decision that dequeues in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_spent <= 1'b0;
    end else begin
      room_spent <= dequeue_compute && dequeue_candidate && limit_is_room && !dequeue_within;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_read <= 1'b0;
      dequeue_output <= 1'b0;
      dequeue_compute <= 1'b0;
      dequeue_flow_q <= '0;
      pending_valid <= 1'b0;
      pending_flow <= '0;
      pending_group <= '0;
      pending_size <= '0;
    end else begin
      dequeue_read <= dequeue_valid;
      if (dequeue_valid) begin
        dequeue_flow_q <= dequeue_flow;
      end
      dequeue_output <= dequeue_read;
      dequeue_compute <= dequeue_output;
      if (dequeue_compute) begin
        pending_valid <= dequeue_candidate;
        pending_flow <= dequeue_flow_q;
        pending_group <= dequeue_word.group;
        pending_size <= dequeue_size;
      end else if (phase == 2'd0) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // checks wait for the first reset, since a random start may hold any state
  logic check_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // a flow in flight is in no bin, so no dequeue can return it
  always_ff @(posedge clk) begin
    if (check_armed && rst_n && dequeue_compute) begin
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!(entry_valid[e] && (entry_flow[e] == dequeue_flow_q)));
      end
    end
  end

  // candidate
  assign candidate_valid = (pending_valid || bypass_start) && (phase == 2'd0) && slot_open;
  assign candidate_flow = pending_valid ? pending_flow : slot_flow;
  assign candidate_group = pending_valid ? pending_group : slot_word.group;
  assign candidate_size = pending_valid ? pending_size : bypass_size;

  assign commit_valid = bypass_start || (dequeue_compute && dequeue_candidate);
  assign commit_size = dequeue_compute ? dequeue_size : bypass_size;

  // interval times size over two cycles, off the decision path
  logic        multiply_valid;
  logic [1:0]  multiply_index;
  logic [9:0]  multiply_interval;
  logic [10:0] multiply_size;
  logic        partial_valid;
  logic [1:0]  partial_index;
  logic [15:0] partial_low;
  logic [14:0] partial_high;
  logic [20:0] product_sum;
  logic [15:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_index <= '0;
      multiply_interval <= '0;
      multiply_size <= '0;
      partial_valid <= 1'b0;
      partial_index <= '0;
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      multiply_valid <= commit_valid;
      if (dequeue_compute || bypass_allowed) begin
        multiply_index <= dequeue_compute ? 2'(wheel + 2'd1) : wheel;
        multiply_interval <= dequeue_compute ? dequeue_word.interval : slot_word.interval;
        multiply_size <= commit_size;
      end
      partial_valid <= multiply_valid;
      partial_index <= multiply_index;
      partial_low <= multiply_interval * multiply_size[5:0];
      partial_high <= multiply_interval * multiply_size[10:6];
    end
  end

  assign product_sum = {partial_high, 6'd0} + {5'd0, partial_low};
  assign product = (product_sum > {5'd0, PRODUCT_LIMIT}) ? PRODUCT_LIMIT : product_sum[15:0];

  // verdict, phase 2, for the slot of the previous wheel
  // the entry of that slot is copied into the verdict registers in phase 1,
  // since no entry changes between phase 1 and the verdict. only the fields
  // that the verdict writes back and the class for the requeue are kept
  logic [1:0]           verdict_index;
  logic                 verdict_held;
  logic [8:0]           verdict_flow;
  flow_word_t           verdict_word;
  logic                 verdict_sent;
  logic [10:0]          verdict_size;
  logic [15:0]          verdict_product;
  logic                 verdict_entry;
  logic                 verdict_granted;
  logic [TIME_BITS-1:0] verdict_base;
  logic [TIME_BITS-1:0] verdict_tat;
  logic [10:0]          verdict_outstanding;
  logic [10:0]          verdict_count;
  logic [11:0]          verdict_count_sum;
  flow_word_t           verdict_new;
  logic                 verdict_deferred;

  assign verdict_index = 2'(wheel + 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_held <= 1'b0;
      verdict_flow <= '0;
      verdict_word <= '0;
      verdict_sent <= 1'b0;
      verdict_size <= '0;
      verdict_product <= '0;
    end else if (phase == 2'd1) begin
      verdict_held <= entry_valid[verdict_index];
      verdict_flow <= entry_flow[verdict_index];
      verdict_word.class_id <= entry_word[verdict_index].class_id;
      verdict_word.backlog <= entry_word[verdict_index].backlog;
      verdict_word.outstanding <= entry_word[verdict_index].outstanding;
      verdict_word.tag <= entry_word[verdict_index].tag;
      verdict_word.tat <= entry_word[verdict_index].tat;
      verdict_sent <= entry_sent[verdict_index];
      verdict_size <= entry_size[verdict_index];
      verdict_product <= entry_product[verdict_index];
    end
  end

  assign verdict_entry = (phase == 2'd2) && verdict_held;
  assign verdict_granted = verdict_sent && verdict_valid && verdict_pass && grant_path_alive;
  assign verdict_deferred = verdict_sent && !verdict_granted;
  assign verdict_base = raise(verdict_word.tat, now_minus_tau, now_here);
  assign verdict_tat = verdict_granted ? verdict_base + {2'd0, verdict_product} : verdict_base;
  assign verdict_outstanding = stale(verdict_word.tag, current_tag) ? 11'd0 : verdict_word.outstanding;

  // the count holds the grants of one frame. a grant for the frame being
  // built adds to a count tagged with it and replaces any other. the sum
  // saturates only for a count left one frame older by a short frame, which
  // aliases with the frame being built
  assign verdict_count = (verdict_word.tag == building_tag) ? verdict_outstanding : 11'd0;
  assign verdict_count_sum = {1'b0, verdict_count} + {1'b0, verdict_size};

  always_comb begin
    verdict_new = verdict_word;
    verdict_new.tat = verdict_tat;
    verdict_new.outstanding = verdict_outstanding;
    if (verdict_granted) begin
      verdict_new.backlog = (verdict_word.backlog > verdict_size) ? verdict_word.backlog - verdict_size : 11'd0;
      verdict_new.outstanding = verdict_count_sum[11] ? 11'd2047 : verdict_count_sum[10:0];
      verdict_new.tag = building_tag;
    end
    verdict_new.state = (verdict_new.backlog != 11'd0) ? STATE_QUEUED : STATE_IDLE;
  end

  logic                 requeue_held;
  logic [8:0]           requeue_held_flow;
  logic [1:0]           requeue_held_class;
  logic [TIME_BITS-1:0] requeue_held_tat;
  logic                 requeue_held_deferred;
  logic [TIME_BITS-1:0] requeue_deadline;

  assign requeue_deadline = requeue_held_tat - {2'd0, tau};
  assign release_valid = verdict_entry;
  assign release_pass = verdict_granted;
  assign release_deferred = verdict_entry && verdict_deferred;
  assign release_size = verdict_size;
  assign release_flow = verdict_flow;
  assign writeback_valid = (phase == 2'd3) && verdict_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requeue_held <= 1'b0;
      requeue_held_flow <= '0;
      requeue_held_class <= '0;
      requeue_held_tat <= '0;
      requeue_held_deferred <= 1'b0;
      requeue_insert_valid <= 1'b0;
      requeue_insert_flow <= '0;
      requeue_insert_class <= '0;
      requeue_insert_deadline <= '0;
      verdict_written <= 1'b0;
      verdict_written_flow <= '0;
      verdict_written_word <= '0;
      slot_written <= 1'b0;
      slot_written_flow <= '0;
      slot_written_data <= '0;
      slot_written_config <= 1'b0;
    end else begin
      // a requeue is held from the verdict to phase 3, where its deadline is
      // formed, and then offered to the bins until the next phase 3
      requeue_held <= verdict_entry && (verdict_new.state == STATE_QUEUED);
      if (verdict_entry) begin
        requeue_held_flow <= verdict_flow;
        requeue_held_class <= verdict_word.class_id;
        requeue_held_tat <= verdict_tat;
        requeue_held_deferred <= verdict_deferred;
      end
      if (phase == 2'd3) begin
        requeue_insert_valid <= requeue_held;
        requeue_insert_flow <= requeue_held_flow;
        requeue_insert_class <= requeue_held_class;
        if (requeue_held_deferred && (earlier(requeue_deadline, now_here) || earlier(requeue_deadline, now_plus_defer))) begin
          requeue_insert_deadline <= now_plus_defer;
        end else begin
          requeue_insert_deadline <= requeue_deadline;
        end
      end
      if (verdict_entry) begin
        verdict_written <= 1'b1;
        verdict_written_flow <= verdict_flow;
        verdict_written_word <= verdict_new;
      end else if (phase == 2'd0) begin
        verdict_written <= 1'b0;
      end
      if (slot_compute) begin
        slot_written <= slot_write;
        slot_written_flow <= slot_flow;
        slot_written_data <= ((slot_op == OP_CONFIG) && slot_write_only) ? config_data : slot_new;
        slot_written_config <= (slot_op == OP_CONFIG) && slot_write_only;
      end else if (phase == 2'd3) begin
        slot_written <= 1'b0;
      end
    end
  end

  // in-flight buffer entries
  // the report slot's word is loaded into the free entry of its wheel
  // whenever a bypass may start, and the entry becomes valid only if it does.
  // the entry is free, since only the decision that owns the slot could hold it
  always_ff @(posedge clk) begin
    if (check_armed && rst_n && bypass_allowed) begin
      assert (!entry_valid[wheel]);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate_dequeue;
    logic offer_bypass;
    logic update_slot;
    logic unsent;
    logic product_ready;
    logic release_entry;
    logic entry_enable;
    logic entry_clk;

    assign allocate_dequeue = dequeue_compute && (2'(wheel + 2'd1) == e[1:0]);
    assign offer_bypass = bypass_allowed && (wheel == e[1:0]);
    assign update_slot = slot_compute && slot_hits[e];
    assign unsent = (phase == 2'd0) && (wheel == e[1:0]) && pending_valid && !slot_open;
    assign product_ready = partial_valid && (partial_index == e[1:0]);
    assign release_entry = (phase == 2'd3) && (2'(wheel + 2'd3) == e[1:0]);
    assign entry_enable = allocate_dequeue || offer_bypass || update_slot || unsent || product_ready || release_entry || !rst_n;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_enable),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic       held_valid;
    logic [8:0] held_flow;
    flow_word_t held_word;
    logic [10:0] held_size;
    logic       held_sent;
    logic [15:0] held_product;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        held_flow <= '0;
        held_word <= '0;
        held_size <= '0;
        held_sent <= 1'b0;
        held_product <= '0;
      end else begin
        if (allocate_dequeue) begin
          held_valid <= 1'b1;
          held_flow <= dequeue_flow_q;
          held_word <= dequeue_word;
          held_word.tat <= dequeue_tat;
          held_word.outstanding <= stale(dequeue_word.tag, current_tag) ? 11'd0 : dequeue_word.outstanding;
          held_word.state <= STATE_IN_FLIGHT;
          held_size <= dequeue_candidate ? dequeue_size : 11'd0;
          held_sent <= dequeue_candidate;
          held_product <= '0;
        end else if (offer_bypass) begin
          held_valid <= bypass_start;
          held_flow <= slot_flow;
          held_word <= slot_new;
          held_word.state <= STATE_IN_FLIGHT;
          held_size <= bypass_size;
          held_sent <= 1'b1;
          held_product <= '0;
        end else begin
          if (update_slot) begin
            if (slot_op == OP_CONFIG) begin
              held_word.class_id <= config_data[3:2];
              held_word.group <= config_data[11:4];
              held_word.interval <= config_data[21:12];
            end else begin
              held_word.outstanding <= slot_new.outstanding;
              held_word.backlog <= slot_new.backlog;
            end
          end
          if (unsent) begin
            held_sent <= 1'b0;
          end
          if (product_ready) begin
            held_product <= product;
          end
          if (release_entry) begin
            held_valid <= 1'b0;
          end
        end
      end
    end

    assign entry_valid[e] = held_valid;
    assign entry_flow[e] = held_flow;
    assign entry_word[e] = held_word;
    assign entry_size[e] = held_size;
    assign entry_sent[e] = held_sent;
    assign entry_product[e] = held_product;
  end

  // the sweep leaves every flow idle with a count of one for the frame being
  // built, so that no report is taken before every grant formed ahead of the
  // reset is reflected
  flow_word_t sweep_word;

  always_comb begin
    sweep_word = '0;
    sweep_word.outstanding = 11'd1;
    sweep_word.tag = building_tag;
    sweep_word.tat = now;
  end

  // flow table ports
  // phase 0 dequeue read, 1 report slot write, 2 report slot read and
  // 3 verdict write-back, or a sweep write in every cycle
  always_ff @(posedge clk or negedge rst_early_n) begin
    if (!rst_early_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_write_data <= '0;
      sram_bit_mask <= '0;
    end else begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      if (sweep_active) begin
        sram_enable <= 1'b1;
        sram_write <= 1'b1;
        sram_address <= sweep_index;
        sram_write_data <= sweep_word;
        sram_bit_mask <= DYNAMIC_MASK;
      end else begin
        case (phase)
          2'd3: begin
            sram_enable <= dequeue_valid;
            sram_address <= dequeue_flow;
          end
          2'd0: begin
            sram_enable <= slot_write;
            sram_write <= 1'b1;
            sram_address <= slot_flow;
            if (slot_op == OP_CONFIG) begin
              sram_write_data <= config_data;
              sram_bit_mask <= CONFIG_MASK;
            end else begin
              sram_write_data <= slot_new;
              sram_bit_mask <= DYNAMIC_MASK;
            end
          end
          2'd1: begin
            sram_enable <= (select_op != OP_NONE) && !((select_op == OP_CONFIG) && config_write);
            sram_address <= select_flow;
          end
          default: begin
            sram_enable <= verdict_entry;
            sram_write <= 1'b1;
            sram_address <= verdict_flow;
            sram_write_data <= verdict_new;
            sram_bit_mask <= DYNAMIC_MASK;
          end
        endcase
      end
    end
  end

  // refreshes and configuration accesses never touch the bins, so they do not
  // hold the stopped status
  assign busy = (|entry_valid) || ((slot_read || slot_output || slot_compute) && (slot_op == OP_REPORT))
             || dequeue_read || dequeue_output || dequeue_compute || pending_valid
             || report_insert_valid || requeue_held || requeue_insert_valid;

endmodule
