module frame_timer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_pon,
  input  logic        rst_pon_n,
  input  logic        pon_frame_sync,
  output logic        frame_start,
  output logic [8:0]  frame_number,
  output logic [19:0] now
);

  localparam logic [13:0] SHORT_FRAME_LAST = 14'd14686;
  localparam logic [13:0] REALIGN_WINDOW = 14'd16;

  logic        sync_seen;
  logic        sync_stretched;
  logic        sync_level;
  logic        sync_level_delayed;
  logic        sync_pulse;
  logic [13:0] cycle;
  logic        long_frame;
  logic        frame_end;
  logic        near_start;
  logic        start;

  // frame sync stretch
  // the one-cycle pulse is held for two clk_pon cycles (12.86 ns), longer than a clk_core
  // period, so one core edge always samples it settled. a stretch rather than a toggle,
  // so that a reset of clk_pon alone can never look like a pulse
  always_ff @(posedge clk_pon or negedge rst_pon_n) begin
    if (!rst_pon_n) begin
      sync_seen <= 1'b0;
      sync_stretched <= 1'b0;
    end else begin
      sync_seen <= pon_frame_sync;
      sync_stretched <= pon_frame_sync | sync_seen;
    end
  end

  sync_cell #(
    .WIDTH(1)
  ) u_frame_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (sync_stretched),
    .q    (sync_level)
  );

  // rising edge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_level_delayed <= 1'b0;
    end else begin
      sync_level_delayed <= sync_level;
    end
  end

  assign sync_pulse = sync_level & !sync_level_delayed;

  // frame count
  // a pulse within the first cycles of a frame only moves that frame's phase. clocks a
  // few ppm apart put the pulse just after a counted frame start, and a second start
  // there would skip a frame number
  assign frame_end = cycle == (SHORT_FRAME_LAST + {13'd0, long_frame});
  assign near_start = cycle < REALIGN_WINDOW;
  assign start = frame_end | (sync_pulse & !near_start);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cycle <= '0;
      long_frame <= 1'b0;
      frame_number <= '0;
      frame_start <= 1'b0;
    end else begin
      if (start || sync_pulse) begin
        cycle <= '0;
      end else begin
        cycle <= cycle + 14'd1;
      end
      if (start) begin
        long_frame <= !long_frame;
        frame_number <= frame_number + 9'd1;
      end
      frame_start <= start;
    end
  end

  // free-running time
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      now <= '0;
    end else begin
      now <= now + 20'd1;
    end
  end

endmodule
