// Pauraque-SPF top

module spf_top
  import spf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [IN_DATA_BITS-1:0]    s_axis_tdata,
  input  logic [IN_DATA_BITS/8-1:0]  s_axis_tkeep,
  input  logic                       s_axis_tuser,
  input  logic                       s_axis_tlast,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  output logic [OUT_DATA_BITS-1:0]   m_axis_tdata,
  output logic [OUT_DATA_BITS/8-1:0] m_axis_tkeep,
  output logic                       m_axis_tuser,
  output logic                       m_axis_tlast,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  input  logic                       test_mode,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]          scan_out
);

  logic                           rst_q;
  logic [LANES-1:0]               lane_rst_q;

  logic [SLOTS-1:0]               slot_valid;
  logic [SLOTS*TUPLE_BITS-1:0]    slot_code;
  logic                           tuple_beat;
  logic                           tuple_last;
  logic                           command_valid;
  logic [7:0]                     command_opcode;
  logic [7:0]                     command_index;
  logic [2:0]                     command_column;
  logic                           command_clear;
  logic [BOUND_BITS-1:0]          command_payload;
  logic                           credit_free;
  logic                           credit_take;
  logic                           credit_return;
  logic [15:0]                    malformed_slots;

  logic [COLUMNS-1:0]             write_accept;
  logic [COLUMNS-1:0]             write_edge;
  logic                           write_bounds;
  logic [7:0]                     write_row;
  logic [BOUND_BITS-1:0]          write_data;
  logic [QUERIES-1:0]             staging_mask;
  logic                           swap_start;
  logic                           bist_start;
  logic                           read_counters;
  logic                           read_clear;
  logic                           read_status;
  logic [15:0]                    rejected_commands;

  logic                           read_enable;
  logic [BUCKET_BITS-1:0]         read_row;
  logic [COLUMNS*ACCEPT_BITS-1:0] read_accept;
  logic [COLUMNS*EDGE_BITS-1:0]   read_edge;
  logic [BOUND_BITS-1:0]          read_bounds;
  logic                           cfg_row_valid;
  logic [BUCKET_BITS-1:0]         cfg_row;
  logic [COLUMNS*ACCEPT_BITS-1:0] cfg_accept;
  logic [COLUMNS*EDGE_BITS-1:0]   cfg_edge;
  logic                           cfg_bound_valid;
  logic [QUERY_BITS-1:0]          cfg_query;
  logic [BOUND_BITS-1:0]          cfg_bound;
  logic [COLUMNS*ACCEPT_BITS-1:0] east_accept;
  logic [COLUMNS*EDGE_BITS-1:0]   east_edge;
  logic                           swap_done;
  logic [15:0]                    swap_stall;

  logic [SLOTS-1:0]               tuple_valid;
  logic [SLOTS*TUPLE_BITS-1:0]    tuple_code;
  logic [LANES-1:0]               match_valid;
  logic [LANES*QUERIES-1:0]       match_vector;

  logic                           bist_mode;
  logic [LANES-1:0]               lane_bist_start;
  logic [LANES-1:0]               lane_bist_done;
  logic [LANES*LANE_MACROS-1:0]   lane_bist_fail;
  logic                           staging_bist_start;
  logic                           staging_bist_done;
  logic [TOP_MACROS-1:0]          staging_bist_fail;
  logic                           mask_clear;
  logic                           status_request;
  logic                           status_queued;
  logic                           readback_done;
  logic [MACROS-1:0]              bist_fail;
  logic [15:0]                    bist_cycles;
  logic                           bist_ran;

  // Register reset
  // The lane stage is repeated per lane so that each copy can be placed at
  // its own lane edge.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    lane_rst_q <= {LANES{rst_q}};
  end

  // Ingress
  spf_ingress u_ingress (
    .clk,
    .rst_n(rst_q),
    .pin_rst_n(rst_n),
    .s_axis_tdata,
    .s_axis_tkeep,
    .s_axis_tuser,
    .s_axis_tlast,
    .s_axis_tvalid,
    .s_axis_tready,
    .slot_valid,
    .slot_code,
    .tuple_beat,
    .tuple_last,
    .command_valid,
    .command_opcode,
    .command_index,
    .command_column,
    .command_clear,
    .command_payload,
    .resume(swap_done | readback_done),
    .credit_take,
    .credit_return,
    .credit_free,
    .malformed_slots
  );

  // Commands
  spf_cmd_decode u_cmd_decode (
    .clk,
    .rst_n(rst_q),
    .command_valid,
    .command_opcode,
    .command_index,
    .command_column,
    .command_clear,
    .command_payload,
    .write_accept,
    .write_edge,
    .write_bounds,
    .write_row,
    .write_data,
    .staging_mask,
    .swap_start,
    .bist_start,
    .read_counters,
    .read_clear,
    .read_status,
    .rejected_commands
  );

  // Staging set
  spf_staging u_staging (
    .clk,
    .rst_n(rst_q),
    .write_accept,
    .write_edge,
    .write_bounds,
    .write_row,
    .write_data,
    .read_enable,
    .read_row,
    .read_accept,
    .read_edge,
    .read_bounds,
    .bist_mode,
    .bist_start(staging_bist_start),
    .bist_done(staging_bist_done),
    .bist_fail(staging_bist_fail)
  );

  // Swap
  spf_swap u_swap (
    .clk,
    .rst_n(rst_q),
    .scan_en,
    .start(swap_start),
    .ingress_ready(s_axis_tready),
    .read_enable,
    .read_row,
    .read_accept,
    .read_edge,
    .read_bounds,
    .cfg_row_valid,
    .cfg_row,
    .cfg_accept,
    .cfg_edge,
    .cfg_bound_valid,
    .cfg_query,
    .cfg_bound,
    .east_accept,
    .east_edge,
    .done(swap_done),
    .swap_stall
  );

  // Slots to lanes
  spf_distributor u_distributor (
    .slot_valid,
    .slot_code,
    .tuple_valid,
    .tuple_code
  );

  // Lanes
  spf_lane u_lane0 (
    .clk,
    .rst_n(lane_rst_q[0]),
    .tuple_valid(tuple_valid[0]),
    .tuple_code(tuple_code[0*TUPLE_BITS +: TUPLE_BITS]),
    .cfg_row_valid,
    .cfg_row,
    .cfg_accept,
    .cfg_edge,
    .cfg_bound_valid,
    .cfg_query,
    .cfg_bound,
    .match_valid(match_valid[0]),
    .match_vector(match_vector[0*QUERIES +: QUERIES]),
    .bist_mode,
    .bist_start(lane_bist_start[0]),
    .bist_done(lane_bist_done[0]),
    .bist_fail(lane_bist_fail[0*LANE_MACROS +: LANE_MACROS]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[TOP_CHAINS+0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS+0*LANE_CHAINS +: LANE_CHAINS])
  );

  // The east lanes take the east copy of the matrix rows on the swap bus
  spf_lane u_lane1 (
    .clk,
    .rst_n(lane_rst_q[1]),
    .tuple_valid(tuple_valid[1]),
    .tuple_code(tuple_code[1*TUPLE_BITS +: TUPLE_BITS]),
    .cfg_row_valid,
    .cfg_row,
    .cfg_accept(east_accept),
    .cfg_edge(east_edge),
    .cfg_bound_valid,
    .cfg_query,
    .cfg_bound,
    .match_valid(match_valid[1]),
    .match_vector(match_vector[1*QUERIES +: QUERIES]),
    .bist_mode,
    .bist_start(lane_bist_start[1]),
    .bist_done(lane_bist_done[1]),
    .bist_fail(lane_bist_fail[1*LANE_MACROS +: LANE_MACROS]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[TOP_CHAINS+1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS+1*LANE_CHAINS +: LANE_CHAINS])
  );

  spf_lane u_lane2 (
    .clk,
    .rst_n(lane_rst_q[2]),
    .tuple_valid(tuple_valid[2]),
    .tuple_code(tuple_code[2*TUPLE_BITS +: TUPLE_BITS]),
    .cfg_row_valid,
    .cfg_row,
    .cfg_accept,
    .cfg_edge,
    .cfg_bound_valid,
    .cfg_query,
    .cfg_bound,
    .match_valid(match_valid[2]),
    .match_vector(match_vector[2*QUERIES +: QUERIES]),
    .bist_mode,
    .bist_start(lane_bist_start[2]),
    .bist_done(lane_bist_done[2]),
    .bist_fail(lane_bist_fail[2*LANE_MACROS +: LANE_MACROS]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[TOP_CHAINS+2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS+2*LANE_CHAINS +: LANE_CHAINS])
  );

  spf_lane u_lane3 (
    .clk,
    .rst_n(lane_rst_q[3]),
    .tuple_valid(tuple_valid[3]),
    .tuple_code(tuple_code[3*TUPLE_BITS +: TUPLE_BITS]),
    .cfg_row_valid,
    .cfg_row,
    .cfg_accept(east_accept),
    .cfg_edge(east_edge),
    .cfg_bound_valid,
    .cfg_query,
    .cfg_bound,
    .match_valid(match_valid[3]),
    .match_vector(match_vector[3*QUERIES +: QUERIES]),
    .bist_mode,
    .bist_start(lane_bist_start[3]),
    .bist_done(lane_bist_done[3]),
    .bist_fail(lane_bist_fail[3*LANE_MACROS +: LANE_MACROS]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[TOP_CHAINS+3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS+3*LANE_CHAINS +: LANE_CHAINS])
  );

  // Tie top chain ends
  // The top chains are stitched after placement, which replaces this tie.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Output path
  spf_collector u_collector (
    .clk,
    .rst_n(rst_q),
    .scan_en,
    .tuple_beat,
    .tuple_last,
    .match_valid,
    .match_vector,
    .m_axis_tdata,
    .m_axis_tkeep,
    .m_axis_tuser,
    .m_axis_tlast,
    .m_axis_tvalid,
    .m_axis_tready,
    .staging_mask,
    .mask_load(swap_done),
    .mask_clear,
    .read_counters,
    .read_clear,
    .read_status,
    .status_request,
    .status_queued,
    .readback_done,
    .credit_free,
    .credit_take,
    .credit_return,
    .bist_fail,
    .bist_cycles,
    .bist_ran,
    .swap_stall,
    .malformed_slots,
    .rejected_commands
  );

  // Memory test
  spf_bist_seq u_bist_seq (
    .clk,
    .rst_n(rst_q),
    .start(bist_start),
    .bist_mode,
    .lane_start(lane_bist_start),
    .lane_done(lane_bist_done),
    .lane_fail(lane_bist_fail),
    .staging_start(staging_bist_start),
    .staging_done(staging_bist_done),
    .staging_fail(staging_bist_fail),
    .mask_clear,
    .status_request,
    .status_queued,
    .bist_fail,
    .bist_cycles,
    .bist_ran
  );

endmodule
