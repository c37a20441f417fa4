module grant_former
  import port_scheduler_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_early_n,
  input  logic        core_rst_n,
  input  logic        clk_pon,
  input  logic        pon_rst_early_n,
  input  logic        pon_rst_n,
  input  logic        scan_en,

  input  logic        time_frame_start,
  input  logic [8:0]  time_frame_number,
  output logic [8:0]  frame_number,
  output logic [1:0]  building_tag,

  // credits
  input  logic        decision_start,
  input  logic        decision_skipped,
  input  logic        bypass_start,
  input  logic        commit_valid,
  input  logic [10:0] commit_size,
  input  logic        release_valid,
  input  logic        release_pass,
  input  logic [10:0] release_size,
  input  logic [8:0]  release_flow,
  input  logic        writeback_valid,
  input  logic [10:0] max_grant,
  output logic        decision_credit,
  output logic        bypass_credit,
  output logic        frame_room,
  output logic [10:0] size_limit,
  output logic        limit_is_room,
  output logic        grant_path_alive,
  output logic        idle,

  // framer link
  output logic        grant_valid,
  output logic [39:0] grant_data,
  input  logic        grant_ready
);

  logic        frame_start;
  logic [8:0]  building_frame;
  logic [10:0] allocated;
  logic [10:0] committed;
  logic [3:0]  reserved;
  logic [10:0] allocation_base;
  logic [10:0] allocated_next;
  logic [10:0] committed_next;
  logic [3:0]  reserved_next;
  logic [3:0]  fifo_level;
  logic [4:0]  fifo_free;
  logic        fifo_ready;
  logic        grant_write;
  logic [39:0] grant_word;
  logic        started;
  logic        bypassed;
  logic        committed_valid;
  logic [10:0] committed_size;
  logic [10:0] room;
  logic [10:0] grant_most;

  // frame
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_start <= 1'b0;
      frame_number <= '0;
    end else begin
      frame_start <= time_frame_start;
      frame_number <= time_frame_number;
    end
  end

  assign building_frame = frame_number + 1'b1;
  assign building_tag = building_frame[1:0];

  // frame room and fifo credits
  // a credit is taken when a decision or bypass starts and returned at its
  // write-back, one cycle after a passed grant has entered the fifo, or when
  // the decision takes no flow for want of room. starts
  // and commits are registered first, which keeps the decision and bypass
  // logic out of this arithmetic. the results are needed only a wheel later
  assign allocation_base = frame_start ? 11'd0 : allocated;
  assign allocated_next = allocation_base + ((release_valid && release_pass) ? release_size : 11'd0);
  assign committed_next = committed + (committed_valid ? committed_size : 11'd0) - (release_valid ? release_size : 11'd0);
  assign reserved_next = reserved + 4'(started) + 4'(bypassed) - 4'(writeback_valid) - 4'(decision_skipped);
  assign fifo_free = 5'(GRANT_FIFO_DEPTH) - {1'b0, fifo_level} - {1'b0, reserved_next};
  assign room = 11'(FRAME_QUANTA) - allocated_next - committed_next;
  assign grant_most = (max_grant == 11'd0) ? 11'd1 : max_grant;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      bypassed <= 1'b0;
      committed_valid <= 1'b0;
      committed_size <= '0;
      allocated <= '0;
      committed <= '0;
      reserved <= '0;
      frame_room <= 1'b0;
      size_limit <= '0;
      limit_is_room <= 1'b0;
      decision_credit <= 1'b0;
      bypass_credit <= 1'b0;
    end else begin
      started <= decision_start;
      bypassed <= bypass_start;
      committed_valid <= commit_valid;
      committed_size <= commit_size;
      allocated <= allocated_next;
      committed <= committed_next;
      reserved <= reserved_next;
      frame_room <= (room != 11'd0);
      size_limit <= (room < grant_most) ? room : grant_most;
      limit_is_room <= (room <= grant_most);
      decision_credit <= grant_path_alive && !fifo_free[4] && (fifo_free != 5'd0);
      bypass_credit <= grant_path_alive && !fifo_free[4] && (fifo_free > 5'd1);
    end
  end

  assign idle = (reserved == 4'd0) && (committed == 11'd0) && !started && !bypassed && !committed_valid;

  // grant word, written into the fifo in the verdict cycle
  assign grant_write = release_valid && release_pass;
  assign grant_word = {building_frame, release_size, allocation_base, release_flow};

  // crossing into clk_pon
  logic        pon_valid;
  logic [39:0] pon_word;
  logic        pon_pop;

  // checks wait for the first reset, since a random start may hold any state
  logic check_armed = 1'b0;
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // the credits leave a free entry for every grant that passes
  always_ff @(posedge clk_core) begin
    if (check_armed && core_rst_n && grant_write && grant_path_alive) begin
      assert (fifo_ready);
    end
  end

  cdc_fifo #(.WIDTH(40)) u_fifo (
    .scan_en (scan_en),
    .wr_clk        (clk_core),
    .wr_rst_early_n(core_rst_early_n),
    .wr_rst_n      (core_rst_n),
    .wr_valid(grant_write),
    .wr_data (grant_word),
    .wr_ready(fifo_ready),
    .wr_alive(grant_path_alive),
    .wr_level(fifo_level),
    .rd_clk        (clk_pon),
    .rd_rst_early_n(pon_rst_early_n),
    .rd_rst_n      (pon_rst_n),
    .rd_valid(pon_valid),
    .rd_data (pon_word),
    .rd_ready(pon_pop)
  );

  // output register
  assign pon_pop = pon_valid && (!grant_valid || grant_ready);

  always_ff @(posedge clk_pon or negedge pon_rst_n) begin
    if (!pon_rst_n) begin
      grant_valid <= 1'b0;
      grant_data <= '0;
    end else if (!grant_valid || grant_ready) begin
      grant_valid <= pon_valid;
      if (pon_valid) begin
        grant_data <= pon_word;
      end
    end
  end

endmodule
