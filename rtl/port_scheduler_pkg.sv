package port_scheduler_pkg;

  // sizing
  // the release's setting is 64 bins a class; SHP_BINS_PER_CLASS names the
  // derivative's (128), given to every tool by the design's defines
`ifdef SHP_BINS_PER_CLASS
  localparam int BINS_PER_CLASS = `SHP_BINS_PER_CLASS;
`else
  localparam int BINS_PER_CLASS = 64;
`endif
  localparam int CLASSES = 4;
  localparam int BIN_BITS = $clog2(BINS_PER_CLASS);
  localparam int BIN_ENTRIES = CLASSES * BINS_PER_CLASS;
  localparam int SLOT_SHIFT = 16 - BIN_BITS;
  localparam int TIME_BITS = 18;
  localparam int SLOT_BITS = TIME_BITS - SLOT_SHIFT;

  // frame
  localparam int FRAME_QUANTA = 1215;
  localparam int GRANT_FIFO_DEPTH = 8;

  // flow word, whose fields are listed in full by flow_word_t below
  localparam int CLASS_LSB = 2;
  localparam int BACKLOG_LSB = 22;
  localparam int TAT_LSB = 46;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_QUEUED = 2'd1;
  localparam logic [1:0] STATE_IN_FLIGHT = 2'd2;

  localparam logic [63:0] CONFIG_MASK = ((64'd1 << BACKLOG_LSB) - 64'd1) & ~((64'd1 << CLASS_LSB) - 64'd1);
  localparam logic [63:0] DYNAMIC_MASK = ~CONFIG_MASK;

  // bin word
  localparam int HEAD_LSB = 0;
  localparam int TAIL_LSB = 9;
  localparam int COUNT_LSB = 18;
  localparam int COUNT_BITS = 10;
  localparam logic [31:0] HEAD_MASK = 32'h0000_01ff;

  // configuration tables
  localparam logic [1:0] TABLE_FLOW = 2'd0;
  localparam logic [1:0] TABLE_BIN = 2'd1;
  localparam logic [1:0] TABLE_NEXT = 2'd2;
  localparam logic [1:0] TABLE_REGISTER = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  // flow word as fields
  typedef struct packed {
    logic [17:0] tat;
    logic [1:0]  tag;
    logic [10:0] outstanding;
    logic [10:0] backlog;
    logic [9:0]  interval;
    logic [7:0]  group;
    logic [1:0]  class_id;
    logic [1:0]  state;
  } flow_word_t;

endpackage
