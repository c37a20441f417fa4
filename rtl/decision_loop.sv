module decision_loop
  import port_scheduler_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [1:0]                phase,
  input  logic                      start_allowed,
  input  logic                      decision_skipped,
  input  logic [15:0]               weights,
  output logic [TIME_BITS-1:0]      now,

  input  logic                      set_valid,
  input  logic [1:0]                set_class,
  input  logic [BIN_BITS-1:0]       set_bin,
  input  logic                      clear_valid,
  input  logic [1:0]                clear_class,
  input  logic [BIN_BITS-1:0]       clear_bin,
  input  logic                      load_valid,
  input  logic [1:0]                load_class,
  input  logic [BIN_BITS-1:0]       load_bin,
  input  logic                      load_value,

  output logic [CLASSES*SLOT_BITS-1:0] service_slots,

  output logic                      decision_start,
  output logic [1:0]                decision_class,
  output logic [BIN_BITS-1:0]       decision_bin
);

  logic [BINS_PER_CLASS-1:0] occupancy [CLASSES];
  logic [BINS_PER_CLASS-1:0] eligible_mask [CLASSES];
  logic [BINS_PER_CLASS-1:0] upper_mask [CLASSES];
  logic [SLOT_BITS-1:0]      service_slot [CLASSES];
  logic [SLOT_BITS-1:0]      now_slot;
  logic [1:0]                current_class;
  logic [3:0]                run_length;
  logic [1:0]                previous_class;
  logic [3:0]                previous_run;

  logic [BINS_PER_CLASS-1:0] candidates [CLASSES];
  logic [CLASSES-1:0]        class_ready;
  logic [BIN_BITS-1:0]       first_bin [CLASSES];
  logic [CLASSES-1:0]        first_wraps;
  logic [1:0]                chosen_class;
  logic                      stay;
  logic [3:0]                current_weight;
  logic                      start;

  function automatic logic [BIN_BITS:0] find_first(input logic [BINS_PER_CLASS-1:0] vector);
    logic                node_any [2*BINS_PER_CLASS-1];
    logic [BIN_BITS-1:0] node_index [2*BINS_PER_CLASS-1];
    for (int leaf = 0; leaf < BINS_PER_CLASS; leaf++) begin
      node_any[BINS_PER_CLASS-1+leaf] = vector[leaf];
      node_index[BINS_PER_CLASS-1+leaf] = leaf[BIN_BITS-1:0];
    end
    for (int node = BINS_PER_CLASS-2; node >= 0; node--) begin
      node_any[node] = node_any[2*node+1] || node_any[2*node+2];
      node_index[node] = node_any[2*node+1] ? node_index[2*node+1] : node_index[2*node+2];
    end
    return {node_any[0], node_index[0]};
  endfunction

  // thermometer of the bins at or above a start bin, built from a decode of
  // the upper bits and a compare of the lower four
  function automatic logic [BINS_PER_CLASS-1:0] at_or_above(input logic [BIN_BITS-1:0] start_bin);
    localparam int LOW_BITS = 4;
    localparam int HIGH_BITS = BIN_BITS - LOW_BITS;
    logic [(1<<HIGH_BITS)-1:0] high_above;
    logic [(1<<HIGH_BITS)-1:0] high_equal;
    logic [(1<<LOW_BITS)-1:0]  low_at_or_above;
    logic [BINS_PER_CLASS-1:0] mask;
    for (int high = 0; high < (1 << HIGH_BITS); high++) begin
      high_above[high] = (HIGH_BITS'(high) > start_bin[BIN_BITS-1:LOW_BITS]);
      high_equal[high] = (HIGH_BITS'(high) == start_bin[BIN_BITS-1:LOW_BITS]);
    end
    for (int low = 0; low < (1 << LOW_BITS); low++) begin
      low_at_or_above[low] = (LOW_BITS'(low) >= start_bin[LOW_BITS-1:0]);
    end
    for (int bin = 0; bin < BINS_PER_CLASS; bin++) begin
      mask[bin] = high_above[bin >> LOW_BITS] || (high_equal[bin >> LOW_BITS] && low_at_or_above[bin % (1 << LOW_BITS)]);
    end
    return mask;
  endfunction

  // one-hot decode of a bin, through three predecoded groups
  function automatic logic [BINS_PER_CLASS*CLASSES-1:0] decode(input logic [1:0] class_id, input logic [BIN_BITS-1:0] bin);
    localparam int INDEX_BITS = BIN_BITS + 2;
    localparam int PART_BITS = (INDEX_BITS + 2) / 3;
    logic [INDEX_BITS-1:0]  index;
    logic [3*PART_BITS-1:0] padded;
    logic [(1<<PART_BITS)-1:0] lines [3];
    logic [BINS_PER_CLASS*CLASSES-1:0] hot;
    index = {class_id, bin};
    padded = (3*PART_BITS)'(index);
    for (int group = 0; group < 3; group++) begin
      for (int line = 0; line < (1 << PART_BITS); line++) begin
        lines[group][line] = (padded[group*PART_BITS +: PART_BITS] == PART_BITS'(line));
      end
    end
    for (int position = 0; position < BINS_PER_CLASS*CLASSES; position++) begin
      hot[position] = lines[0][position % (1 << PART_BITS)]
                   && lines[1][(position >> PART_BITS) % (1 << PART_BITS)]
                   && lines[2][position >> (2*PART_BITS)];
    end
    return hot;
  endfunction

  // time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // eligibility masks
  // the masks are formed over two cycles from the service pointers, which
  // move only at the end of phase 0, and from the slot that now will have
  // in the cycle after the second. the first stage runs in phase 2 and the
  // second in phase 3 for the find-first of phase 0. a find-first whose masks
  // were not formed in that order, after the strobe moved the phase, starts
  // nothing and moves no pointer
  logic [SLOT_BITS-1:0] ahead_slot;
  logic                 mask_stage;
  logic                 mask_fresh;
  logic [BIN_BITS-1:0]  window_start [CLASSES];
  logic [BIN_BITS-1:0]  window_last [CLASSES];
  logic [CLASSES-1:0]   window_wraps;
  logic [CLASSES-1:0]   window_far;
  logic [CLASSES-1:0]   far;
  logic [SLOT_BITS-1:0] ahead_time_slot;
  logic [TIME_BITS-1:0] ahead_time;

  assign ahead_time = now + TIME_BITS'(3);
  assign ahead_time_slot = ahead_time[TIME_BITS-1:SLOT_SHIFT];
  assign now_slot = now[TIME_BITS-1:SLOT_SHIFT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_slot <= '0;
      mask_stage <= 1'b0;
      mask_fresh <= 1'b0;
    end else begin
      ahead_slot <= ahead_time_slot;
      mask_stage <= (phase == 2'd2);
      mask_fresh <= mask_stage;
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_mask
    logic [SLOT_BITS-1:0] lag;
    logic [BIN_BITS-1:0]  last_bin;
    logic [BINS_PER_CLASS-1:0] from_start;
    logic [BINS_PER_CLASS-1:0] to_last;

    assign lag = ahead_slot - service_slot[c];
    assign last_bin = (lag >= SLOT_BITS'(BINS_PER_CLASS - 1)) ?
                      service_slot[c][BIN_BITS-1:0] - 1'b1 :
                      service_slot[c][BIN_BITS-1:0] + lag[BIN_BITS-1:0];
    assign from_start = at_or_above(window_start[c]);
    assign to_last = ~(at_or_above(window_last[c]) << 1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_start[c] <= '0;
        window_last[c] <= '0;
        window_wraps[c] <= 1'b0;
        window_far[c] <= 1'b0;
        far[c] <= 1'b0;
        eligible_mask[c] <= '0;
        upper_mask[c] <= '0;
      end else begin
        window_start[c] <= service_slot[c][BIN_BITS-1:0];
        window_last[c] <= last_bin;
        window_wraps[c] <= (service_slot[c][BIN_BITS-1:0] > last_bin);
        window_far[c] <= (lag >= SLOT_BITS'(2*BINS_PER_CLASS - 1));
        far[c] <= window_far[c];
        upper_mask[c] <= from_start;
        if (window_wraps[c]) begin
          eligible_mask[c] <= from_start | to_last;
        end else begin
          eligible_mask[c] <= from_start & to_last;
        end
      end
    end

    assign service_slots[c*SLOT_BITS +: SLOT_BITS] = service_slot[c];
  end

  // find-first per class
  for (genvar c = 0; c < CLASSES; c++) begin : g_find
    logic [BIN_BITS:0] upper_hit;
    logic [BIN_BITS:0] any_hit;

    assign candidates[c] = occupancy[c] & eligible_mask[c];
    assign upper_hit = find_first(candidates[c] & upper_mask[c]);
    assign any_hit = find_first(candidates[c]);
    assign class_ready[c] = mask_fresh && any_hit[BIN_BITS];
    assign first_bin[c] = upper_hit[BIN_BITS] ? upper_hit[BIN_BITS-1:0] : any_hit[BIN_BITS-1:0];
    assign first_wraps[c] = !upper_hit[BIN_BITS];
  end

  // weighted class rotation
  assign current_weight = (weights[current_class*4 +: 4] == 4'd0) ? 4'd1 : weights[current_class*4 +: 4];
  assign stay = class_ready[current_class] && (run_length < current_weight);

  always_comb begin
    chosen_class = current_class;
    if (!stay) begin
      for (int step = 3; step >= 0; step--) begin
        if (class_ready[2'(current_class + 2'(step) + 2'd1)]) begin
          chosen_class = 2'(current_class + 2'(step) + 2'd1);
        end
      end
    end
  end

  assign start = (phase == 2'd0) && start_allowed && (|class_ready);

  // the chosen bin is registered in the bin table's address flops
  assign decision_start = start;
  assign decision_class = chosen_class;
  assign decision_bin = first_bin[chosen_class];

  // a decision that took no flow for want of room is not counted, so the
  // class it chose is chosen again. otherwise the class whose turn follows a
  // candidate that takes the whole room would lose every turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_class <= '0;
      run_length <= '0;
      previous_class <= '0;
      previous_run <= '0;
    end else begin
      if (start) begin
        previous_class <= current_class;
        previous_run <= run_length;
        current_class <= chosen_class;
        if (chosen_class == current_class) begin
          run_length <= run_length + 1'b1;
        end else begin
          run_length <= 4'd1;
        end
      end else if (decision_skipped) begin
        current_class <= previous_class;
        run_length <= previous_run;
      end
    end
  end

  // service pointers
  // every pointer moves at the end of phase 0, to its first eligible occupied
  // bin or, with none, to the slot of now. the bin lies at most one turn of
  // the bins past the pointer, so the slot takes the bin as its low bits and
  // steps its high bits when the find-first wrapped. inserts place their bits
  // in phases 2 and 3, so no insert is between its clamp and its bit at that edge.
  // a pointer whose lag at the window's stage (far) is at least two turns less
  // a slot moves one turn further. every occupied bin lies at most a turn less
  // a slot past the pointer, so it is still eligible after the move, and a
  // pointer held on a bin that no decision takes keeps within two turns of now,
  // the bound that the insert's clamp and the window's lag take
  localparam int TURN_BITS = SLOT_BITS - BIN_BITS;

  for (genvar c = 0; c < CLASSES; c++) begin : g_service
    logic [TURN_BITS-1:0] turn;
    logic [TURN_BITS-1:0] stay_turn;
    logic [TURN_BITS-1:0] wrap_turn;

    assign turn = service_slot[c][SLOT_BITS-1:BIN_BITS];
    assign stay_turn = turn + TURN_BITS'(far[c]);
    assign wrap_turn = stay_turn + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        service_slot[c] <= '0;
      end else if ((phase == 2'd0) && mask_fresh) begin
        if (class_ready[c]) begin
          service_slot[c] <= {first_wraps[c] ? wrap_turn : stay_turn, first_bin[c]};
        end else begin
          service_slot[c] <= now_slot;
        end
      end
    end
  end

  // occupancy bitmap
  // a set in the same cycle as a clear of the same bit wins, because the set
  // belongs to an insert that follows the dequeue in bin order
  logic [BINS_PER_CLASS*CLASSES-1:0] set_hot;
  logic [BINS_PER_CLASS*CLASSES-1:0] clear_hot;
  logic [BINS_PER_CLASS*CLASSES-1:0] load_hot;

  assign set_hot = set_valid ? decode(set_class, set_bin) : '0;
  assign clear_hot = clear_valid ? decode(clear_class, clear_bin) : '0;
  assign load_hot = load_valid ? decode(load_class, load_bin) : '0;

  for (genvar c = 0; c < CLASSES; c++) begin : g_bits
    for (genvar b = 0; b < BINS_PER_CLASS; b++) begin : g_bit
      localparam int POSITION = c * BINS_PER_CLASS + b;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          occupancy[c][b] <= 1'b0;
        end else if (load_hot[POSITION]) begin
          occupancy[c][b] <= load_value;
        end else if (set_hot[POSITION]) begin
          occupancy[c][b] <= 1'b1;
        end else if (clear_hot[POSITION]) begin
          occupancy[c][b] <= 1'b0;
        end
      end
    end
  end

endmodule
