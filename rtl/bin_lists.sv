module bin_lists
  import port_scheduler_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_early_n,

  input  logic [1:0]                   phase,
  input  logic [TIME_BITS-1:0]         now,
  input  logic [CLASSES*SLOT_BITS-1:0] service_slots,

  input  logic                         report_insert_valid,
  input  logic [8:0]                   report_insert_flow,
  input  logic [1:0]                   report_insert_class,
  input  logic [TIME_BITS-1:0]         report_insert_deadline,

  input  logic                         requeue_insert_valid,
  input  logic [8:0]                   requeue_insert_flow,
  input  logic [1:0]                   requeue_insert_class,
  input  logic [TIME_BITS-1:0]         requeue_insert_deadline,

  input  logic                         decision_start,
  input  logic [1:0]                   decision_class,
  input  logic [BIN_BITS-1:0]          decision_bin,
  input  logic                         dequeue_room,
  output logic                         dequeue_skipped,

  output logic                         set_valid,
  output logic [1:0]                   set_class,
  output logic [BIN_BITS-1:0]          set_bin,
  output logic                         clear_valid,
  output logic [1:0]                   clear_class,
  output logic [BIN_BITS-1:0]          clear_bin,
  output logic                         load_valid,
  output logic [1:0]                   load_class,
  output logic [BIN_BITS-1:0]          load_bin,
  output logic                         load_value,

  output logic                         dequeue_valid,
  output logic [8:0]                   dequeue_flow,

  input  logic                         sweep_active,
  input  logic [8:0]                   sweep_index,

  input  logic                         config_valid,
  input  logic                         config_write,
  input  logic                         config_next,
  input  logic [8:0]                   config_index,
  input  logic [31:0]                  config_data,
  output logic                         config_done,
  output logic [31:0]                  config_read_data,

  output logic                         busy
);

  localparam int ENTRIES = 8;
  localparam int KEY_BITS = BIN_BITS + 2;

  // sram ports
  logic        a_enable;
  logic [8:0]  a_address;
  logic [31:0] a_read_data;
  logic [31:0] a_captured;
  logic        b_enable;
  logic [8:0]  b_address;
  logic [31:0] b_write_data;
  logic [31:0] b_bit_mask;
  logic        next_enable;
  logic        next_write;
  logic [8:0]  next_address;
  logic [15:0] next_write_data;
  logic [15:0] next_read_data;
  logic [15:0] next_captured;
  logic [31:0] b_unused;

  sram_bins u_sram (
    .clk         (clk),
    .a_enable    (a_enable),
    .a_write     (1'b0),
    .a_address   (a_address),
    .a_write_data(32'd0),
    .a_bit_mask  (32'd0),
    .a_read_data (a_read_data),
    .b_enable    (b_enable),
    .b_write     (1'b1),
    .b_address   (b_address),
    .b_write_data(b_write_data),
    .b_bit_mask  (b_bit_mask),
    .b_read_data (b_unused)
  );

  sram_next u_next (
    .clk       (clk),
    .enable    (next_enable),
    .write     (next_write),
    .address   (next_address),
    .write_data(next_write_data),
    .bit_mask  (16'hffff),
    .read_data (next_read_data)
  );

  // read data capture, no logic in front
  always_ff @(posedge clk) begin
    a_captured <= a_read_data;
    next_captured <= next_read_data;
  end

  function automatic logic [8:0] bin_address(input logic [KEY_BITS-1:0] key);
    return 9'(key);
  endfunction

  // a service pointer is never ahead of now, so a deadline at or after now
  // is never before it. only a deadline behind now can read as before the
  // pointer, and its distance fits the signed window
  function automatic logic [KEY_BITS-1:0] clamp_key(
    input logic [1:0]                   class_id,
    input logic [TIME_BITS-1:0]         deadline,
    input logic [CLASSES*SLOT_BITS-1:0] slots,
    input logic [TIME_BITS-1:0]         here
  );
    logic [SLOT_BITS-1:0] service;
    logic [SLOT_BITS-1:0] distance;
    logic [BIN_BITS-1:0]  offset;
    logic [TIME_BITS-1:0] from_now;
    service = slots[class_id*SLOT_BITS +: SLOT_BITS];
    distance = deadline[TIME_BITS-1:SLOT_SHIFT] - service;
    from_now = deadline - here;
    if (distance[SLOT_BITS-1] && from_now[TIME_BITS-1]) begin
      offset = '0;
    end else if (distance >= SLOT_BITS'(BINS_PER_CLASS - 1)) begin
      offset = BIN_BITS'(BINS_PER_CLASS - 1);
    end else begin
      offset = distance[BIN_BITS-1:0];
    end
    return {class_id, service[BIN_BITS-1:0] + offset};
  endfunction

  // forwarding store
  // one entry per bin with an access still open, holding the newest head,
  // tail and count. an entry lives six cycles after its last update, which
  // covers the longest distance from an update to the write that lands it
  logic [ENTRIES-1:0]  entry_valid;
  logic [KEY_BITS-1:0] entry_key [ENTRIES];
  logic [8:0]          entry_head [ENTRIES];
  logic [ENTRIES-1:0]  entry_pending;
  logic [8:0]          entry_tail [ENTRIES];
  logic [9:0]          entry_count [ENTRIES];
  logic [2:0]          entry_age [ENTRIES];

  logic [KEY_BITS-1:0] lookup_key;
  logic [ENTRIES-1:0]  lookup_hits;
  logic                lookup_hit;
  logic [8:0]          lookup_head;
  logic                lookup_pending;
  logic [8:0]          lookup_tail;
  logic [9:0]          lookup_count;
  logic [ENTRIES-1:0]  write_hits;
  logic [8:0]          write_head;
  logic                write_pending;
  logic [8:0]          write_tail;
  logic [9:0]          write_count;
  logic [ENTRIES-1:0]  free_entry;

  logic                update_valid;
  logic [8:0]          update_head;
  logic                update_pending;
  logic [8:0]          update_tail;
  logic [9:0]          update_count;
  logic                resolve_valid;
  logic [8:0]          resolve_head;

  // newest word of the looked-up bin
  logic [8:0]          newest_head;
  logic                newest_pending;
  logic [8:0]          newest_tail;
  logic [9:0]          newest_count;

  // report insert stages
  logic                report_clamped;
  logic [KEY_BITS-1:0] report_key;
  logic [8:0]          report_flow;
  logic                report_read;
  logic                report_compute;

  // requeue insert stages
  logic                requeue_keyed;
  logic                requeue_clamped;
  logic [KEY_BITS-1:0] requeue_key;
  logic [8:0]          requeue_flow;
  logic                requeue_read;
  logic                requeue_compute;
  logic                requeue_result_valid;
  logic [KEY_BITS-1:0] requeue_result_key;
  logic [31:0]         requeue_result_word;

  // dequeue stages
  logic                dequeue_read;
  logic [KEY_BITS-1:0] dequeue_key;
  logic                dequeue_output;
  logic                dequeue_newest;
  logic                dequeue_next_read;
  logic                dequeue_next_output;
  logic                dequeue_write;
  logic                dequeue_needs_next;
  logic [KEY_BITS-1:0] dequeue_write_key;

  // configuration stages
  logic                config_bin_read;
  logic                config_bin_output;
  logic                config_bin_done;
  logic                config_next_read;
  logic                config_next_output;
  logic                config_next_done;

  logic [KEY_BITS-1:0] report_clamp;
  logic [KEY_BITS-1:0] requeue_clamp;

  assign report_clamp = clamp_key(report_insert_class, report_insert_deadline, service_slots, now);
  assign requeue_clamp = clamp_key(requeue_insert_class, requeue_insert_deadline, service_slots, now);

  // lookup port, one access per phase
  // the key is registered in the phase before its use. each key was loaded
  // at least one edge earlier, the report's in phase 1, the requeue's in
  // phase 2 of the wheel before and the dequeue's in phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_key <= '0;
    end else begin
      case (phase)
        2'd3:    lookup_key <= report_key;
        2'd1:    lookup_key <= requeue_key;
        default: lookup_key <= dequeue_key;
      endcase
    end
  end

  always_comb begin
    lookup_hits = '0;
    write_hits = '0;
    free_entry = '0;
    for (int e = ENTRIES-1; e >= 0; e--) begin
      lookup_hits[e] = entry_valid[e] && (entry_key[e] == lookup_key);
      write_hits[e] = entry_valid[e] && (entry_key[e] == dequeue_write_key);
      if (!entry_valid[e]) begin
        free_entry = '0;
        free_entry[e] = 1'b1;
      end
    end
  end

  always_comb begin
    lookup_head = '0;
    lookup_pending = 1'b0;
    lookup_tail = '0;
    lookup_count = '0;
    write_head = '0;
    write_pending = 1'b0;
    write_tail = '0;
    write_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_head = lookup_head | (lookup_hits[e] ? entry_head[e] : 9'd0);
      lookup_pending = lookup_pending | (lookup_hits[e] && entry_pending[e]);
      lookup_tail = lookup_tail | (lookup_hits[e] ? entry_tail[e] : 9'd0);
      lookup_count = lookup_count | (lookup_hits[e] ? entry_count[e] : 10'd0);
      write_head = write_head | (write_hits[e] ? entry_head[e] : 9'd0);
      write_pending = write_pending | (write_hits[e] && entry_pending[e]);
      write_tail = write_tail | (write_hits[e] ? entry_tail[e] : 9'd0);
      write_count = write_count | (write_hits[e] ? entry_count[e] : 10'd0);
    end
  end
  assign lookup_hit = |lookup_hits;

  // a head still waiting for its next pointer is taken from the capture in
  // the cycle that the pointer arrives
  assign resolve_valid = dequeue_write && dequeue_needs_next;
  assign resolve_head = next_captured[8:0];

  always_comb begin
    if (lookup_hit) begin
      newest_count = lookup_count;
      newest_tail = lookup_tail;
      if (lookup_pending && resolve_valid) begin
        newest_head = resolve_head;
        newest_pending = 1'b0;
      end else begin
        newest_head = lookup_head;
        newest_pending = lookup_pending;
      end
    end else begin
      newest_count = a_captured[COUNT_LSB +: COUNT_BITS];
      newest_tail = a_captured[TAIL_LSB +: 9];
      newest_head = a_captured[HEAD_LSB +: 9];
      newest_pending = 1'b0;
    end
  end

  // update from the access of this phase
  logic [8:0] insert_flow;
  logic       insert_compute;
  logic       insert_into_empty;

  assign insert_compute = ((phase == 2'd0) && report_compute) || ((phase == 2'd2) && requeue_compute);
  assign insert_flow = (phase == 2'd0) ? report_flow : requeue_flow;
  assign insert_into_empty = (newest_count == 10'd0);

  always_comb begin
    update_valid = 1'b0;
    update_head = newest_head;
    update_pending = newest_pending;
    update_tail = newest_tail;
    update_count = newest_count;
    if (insert_compute) begin
      update_valid = 1'b1;
      update_tail = insert_flow;
      update_count = newest_count + 1'b1;
      if (insert_into_empty) begin
        update_head = insert_flow;
        update_pending = 1'b0;
      end
    end else if (dequeue_valid) begin
      update_valid = 1'b1;
      update_count = newest_count - 1'b1;
      update_pending = (newest_count != 10'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_pending <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_key[e] <= '0;
        entry_head[e] <= '0;
        entry_tail[e] <= '0;
        entry_count[e] <= '0;
        entry_age[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (update_valid && (lookup_hit ? lookup_hits[e] : free_entry[e])) begin
          entry_valid[e] <= 1'b1;
          entry_key[e] <= lookup_key;
          entry_head[e] <= update_head;
          entry_pending[e] <= update_pending;
          entry_tail[e] <= update_tail;
          entry_count[e] <= update_count;
          entry_age[e] <= '0;
        end else begin
          if (resolve_valid && entry_pending[e]) begin
            entry_head[e] <= resolve_head;
            entry_pending[e] <= 1'b0;
          end
          if (entry_age[e] == 3'd5) begin
            entry_valid[e] <= 1'b0;
          end
          entry_age[e] <= entry_age[e] + 1'b1;
        end
      end
    end
  end

  // insert and dequeue stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_clamped <= 1'b0;
      report_key <= '0;
      report_flow <= '0;
      report_read <= 1'b0;
      report_compute <= 1'b0;
      requeue_keyed <= 1'b0;
      requeue_clamped <= 1'b0;
      requeue_key <= '0;
      requeue_flow <= '0;
      requeue_read <= 1'b0;
      requeue_compute <= 1'b0;
      requeue_result_valid <= 1'b0;
      requeue_result_key <= '0;
      requeue_result_word <= '0;
      dequeue_read <= 1'b0;
      dequeue_key <= '0;
      dequeue_output <= 1'b0;
      dequeue_newest <= 1'b0;
      dequeue_next_read <= 1'b0;
      dequeue_skipped <= 1'b0;
      dequeue_next_output <= 1'b0;
      dequeue_write <= 1'b0;
      dequeue_needs_next <= 1'b0;
      dequeue_write_key <= '0;
      config_bin_read <= 1'b0;
      config_bin_output <= 1'b0;
      config_bin_done <= 1'b0;
      config_next_read <= 1'b0;
      config_next_output <= 1'b0;
      config_next_done <= 1'b0;
    end else begin
      // report insert, clamped in phase 1, read in 2, computed in 0
      report_clamped <= (phase == 2'd1) && report_insert_valid;
      if ((phase == 2'd1) && report_insert_valid) begin
        report_key <= report_clamp;
        report_flow <= report_insert_flow;
      end
      report_read <= report_clamped;
      report_compute <= report_read;

      // requeue insert, clamped in phase 2, address in 3, read in 0,
      // computed in 2
      requeue_keyed <= (phase == 2'd2) && requeue_insert_valid;
      if ((phase == 2'd2) && requeue_insert_valid) begin
        requeue_key <= requeue_clamp;
        requeue_flow <= requeue_insert_flow;
      end
      requeue_clamped <= requeue_keyed;
      requeue_read <= requeue_clamped;
      requeue_compute <= requeue_read;
      requeue_result_valid <= (phase == 2'd2) && requeue_compute;
      if ((phase == 2'd2) && requeue_compute) begin
        requeue_result_key <= requeue_key;
        requeue_result_word <= {4'd0, update_count, update_tail, update_head};
      end

      // dequeue, chosen in phase 0, read in 1, newest word in 3, next
      // pointer read in 0 and taken in 2, written back in 3
      dequeue_read <= (phase == 2'd0) && decision_start;
      if ((phase == 2'd0) && decision_start) begin
        dequeue_key <= {decision_class, decision_bin};
      end
      dequeue_output <= dequeue_read;
      dequeue_newest <= dequeue_output;
      dequeue_next_read <= dequeue_valid;
      dequeue_skipped <= (phase == 2'd3) && dequeue_newest && !dequeue_room;
      dequeue_next_output <= dequeue_next_read;
      dequeue_write <= dequeue_next_output;
      if (dequeue_valid) begin
        dequeue_needs_next <= (newest_count != 10'd1);
        dequeue_write_key <= dequeue_key;
      end

      // configuration, bin read in phase 3, next access in phase 2
      config_bin_read <= (phase == 2'd2) && config_valid && !config_next && !config_write;
      config_bin_output <= config_bin_read;
      config_bin_done <= config_bin_output;
      config_next_read <= (phase == 2'd1) && config_valid && config_next && !config_write;
      config_next_output <= config_next_read;
      config_next_done <= config_next_output;
    end
  end

  // dequeued flow and bit clear, phase 3
  // a decision takes no flow when the candidate read just before it has
  // committed the frame's last room, since its flow would find no room and
  // lose its place in the bin to a candidate that may yet be deferred
  // the bit stays when a report insert to the same bin was clamped after this
  // dequeue's read, since that insert refills the bin
  assign dequeue_valid = (phase == 2'd3) && dequeue_newest && dequeue_room;
  assign dequeue_flow = newest_head;
  assign clear_valid = dequeue_valid && (newest_count == 10'd1) && !(report_read && (report_key == dequeue_key));
  assign clear_class = dequeue_key[KEY_BITS-1 -: 2];
  assign clear_bin = dequeue_key[BIN_BITS-1:0];

  // checks wait for the first reset, since a random start may hold any state
  logic check_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // a set occupancy bit always has a flow behind it
  always_ff @(posedge clk) begin
    if (check_armed && rst_n && dequeue_valid) begin
      assert (newest_count != 10'd0);
    end
  end

  // bit set from the clamped key, in the cycle after the clamp
  assign set_valid = report_clamped || requeue_keyed;
  assign set_class = report_clamped ? report_key[KEY_BITS-1 -: 2] : requeue_key[KEY_BITS-1 -: 2];
  assign set_bin = report_clamped ? report_key[BIN_BITS-1:0] : requeue_key[BIN_BITS-1:0];

  // configuration bin write sets its bit from the count
  assign load_valid = (phase == 2'd1) && config_valid && !config_next && config_write;
  assign load_class = config_index[KEY_BITS-1 -: 2];
  assign load_bin = config_index[BIN_BITS-1:0];
  assign load_value = (config_data[COUNT_LSB +: COUNT_BITS] != 10'd0);

  assign config_done = ((phase == 2'd1) && config_valid && config_write)
                    || config_bin_done
                    || config_next_done;
  // reserved bits read as zero, including those of next entries that were
  // never written since power-up
  assign config_read_data = config_bin_done ? {4'd0, a_captured[27:0]} : {23'd0, next_captured[8:0]};

  // port a, requeue read in phase 0, dequeue 1, report insert 2, configuration 3
  always_ff @(posedge clk or negedge rst_early_n) begin
    if (!rst_early_n) begin
      a_enable <= 1'b0;
      a_address <= '0;
    end else begin
      a_enable <= 1'b0;
      case (phase)
        2'd3: begin
          a_enable <= requeue_keyed;
          a_address <= bin_address(requeue_key);
        end
        2'd0: begin
          a_enable <= decision_start;
          a_address <= bin_address({decision_class, decision_bin});
        end
        2'd1: begin
          a_enable <= report_insert_valid;
          a_address <= bin_address(report_clamp);
        end
        default: begin
          a_enable <= config_valid && !config_next && !config_write;
          a_address <= config_index;
        end
      endcase
    end
  end

  // port b, requeue write in phase 0, report insert 1, configuration 2, dequeue 3
  always_ff @(posedge clk or negedge rst_early_n) begin
    if (!rst_early_n) begin
      b_enable <= 1'b0;
      b_address <= '0;
      b_write_data <= '0;
      b_bit_mask <= '0;
    end else begin
      b_enable <= 1'b0;
      b_bit_mask <= 32'hffff_ffff;
      if (sweep_active) begin
        b_enable <= 1'b1;
        b_address <= sweep_index;
        b_write_data <= '0;
      end else begin
        case (phase)
          2'd3: begin
            b_enable <= requeue_result_valid;
            b_address <= bin_address(requeue_result_key);
            b_write_data <= requeue_result_word;
          end
          2'd0: begin
            b_enable <= report_compute;
            b_address <= bin_address(report_key);
            b_write_data <= {4'd0, update_count, update_tail, update_head};
            if (update_pending) begin
              b_bit_mask <= ~HEAD_MASK;
            end
          end
          2'd1: begin
            b_enable <= config_valid && !config_next && config_write;
            b_address <= config_index;
            b_write_data <= {4'd0, config_data[27:0]};
          end
          default: begin
            b_enable <= dequeue_write;
            b_address <= bin_address(dequeue_write_key);
            b_write_data <= {4'd0, write_count, write_tail, write_pending ? resolve_head : write_head};
          end
        endcase
      end
    end
  end

  // next table, dequeue read in phase 0, report insert write 1,
  // configuration 2, requeue insert write 3
  always_ff @(posedge clk or negedge rst_early_n) begin
    if (!rst_early_n) begin
      next_enable <= 1'b0;
      next_write <= 1'b0;
      next_address <= '0;
      next_write_data <= '0;
    end else begin
      next_enable <= 1'b0;
      next_write <= 1'b0;
      case (phase)
        2'd3: begin
          next_enable <= dequeue_valid && (newest_count != 10'd1);
          next_address <= newest_head;
        end
        2'd0: begin
          next_enable <= report_compute && !insert_into_empty;
          next_write <= 1'b1;
          next_address <= newest_tail;
          next_write_data <= {7'd0, report_flow};
        end
        2'd1: begin
          next_enable <= config_valid && config_next;
          next_write <= config_write;
          next_address <= config_index;
          next_write_data <= {7'd0, config_data[8:0]};
        end
        default: begin
          next_enable <= requeue_compute && !insert_into_empty;
          next_write <= 1'b1;
          next_address <= newest_tail;
          next_write_data <= {7'd0, requeue_flow};
        end
      endcase
    end
  end

  assign busy = report_clamped || report_read || report_compute
             || requeue_keyed || requeue_clamped || requeue_read || requeue_compute || requeue_result_valid
             || dequeue_read || dequeue_output || dequeue_newest || dequeue_next_read || dequeue_next_output || dequeue_write
             || (|entry_valid);

endmodule
