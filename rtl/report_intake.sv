module report_intake (
  input  logic        clk_pon,
  input  logic        pon_rst_early_n,
  input  logic        pon_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_early_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        report_valid,
  input  logic [31:0] report_data,
  output logic        report_ready,

  input  logic        accept,
  output logic        core_valid,
  output logic [31:0] core_data,
  input  logic        core_pop
);

  logic        accept_core;
  logic        accept_pon;
  logic        fifo_ready;
  logic        fifo_alive;
  logic [3:0]  fifo_level;
  logic        take;
  logic        intake_open;
  logic        closed;
  logic        valid_before;
  logic        drop;
  logic        fifo_valid;
  logic [19:0] core_word;

  // the run level is registered in clk_core before it crosses, so that the
  // synchronizer never samples a glitch of the gates that form it
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accept_core <= 1'b0;
    end else begin
      accept_core <= accept;
    end
  end

  sync_cell #(.WIDTH(1)) u_accept (
    .clk  (clk_pon),
    .rst_n(pon_rst_n),
    .d    (accept_core),
    .q    (accept_pon)
  );

  // the fifo entries sample the link directly. ready is a register, raised
  // only when the fifo keeps a free entry after this cycle's word
  assign take = report_valid && report_ready;
  assign intake_open = accept_pon && fifo_alive;

  always_ff @(posedge clk_pon or negedge pon_rst_n) begin
    if (!pon_rst_n) begin
      report_ready <= 1'b0;
    end else begin
      report_ready <= intake_open && (({1'b0, fifo_level} + 5'(take)) < 5'd8);
    end
  end

  // a word held on the link while ready was low for a reset, the sweep or a
  // stop may have waited for any number of frames, so it is dropped in the
  // first ready cycle. a full fifo closes ready without marking it closed
  always_ff @(posedge clk_pon or negedge pon_rst_n) begin
    if (!pon_rst_n) begin
      closed <= 1'b1;
      valid_before <= 1'b0;
    end else begin
      if (!intake_open) begin
        closed <= 1'b1;
      end else if (report_ready) begin
        closed <= 1'b0;
      end
      valid_before <= report_valid;
    end
  end

  assign drop = closed && valid_before;

  cdc_fifo #(.WIDTH(20)) u_fifo (
    .scan_en (scan_en),
    .wr_clk        (clk_pon),
    .wr_rst_early_n(pon_rst_early_n),
    .wr_rst_n      (pon_rst_n),
    .wr_valid(take && !drop),
    .wr_data (report_data[19:0]),
    .wr_ready(fifo_ready),
    .wr_alive(fifo_alive),
    .wr_level(fifo_level),
    .rd_clk        (clk_core),
    .rd_rst_early_n(core_rst_early_n),
    .rd_rst_n      (core_rst_n),
    .rd_valid(fifo_valid),
    .rd_data (core_word),
    .rd_ready(core_pop || (fifo_valid && !accept))
  );

  // a stopped port empties its fifo, so no word held across the stop reaches
  // the flow table once the port is enabled again
  assign core_valid = fifo_valid && accept;
  assign core_data = {12'd0, core_word};

  // checks wait for the first reset, since a random start may hold any state
  logic check_armed = 1'b0;
  always_ff @(posedge clk_pon) begin
    if (!pon_rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // ready is raised only with a free entry
  always_ff @(posedge clk_pon) begin
    if (check_armed && pon_rst_n && take && fifo_alive) begin
      assert (fifo_ready);
    end
  end

endmodule
