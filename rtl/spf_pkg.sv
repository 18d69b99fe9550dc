// Pauraque-SPF package

package spf_pkg;

  // query slots
  localparam int QUERIES = 64;
  localparam int QUERY_BITS = $clog2(QUERIES);

  // tuple format
  localparam int COLUMNS = 6;
  localparam int SLOTS = 4;
  localparam int CODE_BITS = 20;
  localparam int BUCKET_BITS = 8;
  localparam int OFFSET_BITS = 12;
  localparam int ROWS = 256;
  localparam int TUPLE_BITS = COLUMNS * CODE_BITS;

  // query set widths
  localparam int ACCEPT_BITS = QUERIES;
  localparam int EDGE_BITS = 2 * QUERIES;
  localparam int BOUND_PAIR_BITS = 2 * OFFSET_BITS;
  localparam int BOUND_BITS = COLUMNS * BOUND_PAIR_BITS;

  // streams
  localparam int IN_DATA_BITS = 512;
  localparam int OUT_DATA_BITS = 256;
  localparam int SLOT_IN_BITS = IN_DATA_BITS / SLOTS;
  localparam int SLOT_OUT_BITS = OUT_DATA_BITS / SLOTS;

  // command opcodes
  localparam logic [7:0] OP_STAGE_ACCEPT = 8'h01;
  localparam logic [7:0] OP_STAGE_EDGE = 8'h02;
  localparam logic [7:0] OP_STAGE_BOUNDS = 8'h03;
  localparam logic [7:0] OP_STAGE_MASK = 8'h04;
  localparam logic [7:0] OP_SWAP = 8'h10;
  localparam logic [7:0] OP_BIST = 8'h20;
  localparam logic [7:0] OP_READ_COUNTERS = 8'h30;
  localparam logic [7:0] OP_READ_STATUS = 8'h40;

  // counters and queue
  localparam int COUNTER_BITS = 48;
  localparam int COUNTER_BEATS = QUERIES / 4;
  localparam int CREDITS = 8;

  // test
  localparam int LANES = 4;
  localparam int LANE_CHAINS = 16;
  localparam int TOP_CHAINS = 12;
  localparam int CHAINS = TOP_CHAINS + LANES * LANE_CHAINS;
  localparam int LANE_MACROS = 12;
  localparam int TOP_MACROS = 13;
  localparam int MACROS = LANES * LANE_MACROS + TOP_MACROS;

endpackage
