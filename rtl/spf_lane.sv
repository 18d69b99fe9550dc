// Filter lane

module spf_lane
  import spf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           tuple_valid,
  input  logic [TUPLE_BITS-1:0]          tuple_code,
  input  logic                           cfg_row_valid,
  input  logic [BUCKET_BITS-1:0]         cfg_row,
  input  logic [COLUMNS*ACCEPT_BITS-1:0] cfg_accept,
  input  logic [COLUMNS*EDGE_BITS-1:0]   cfg_edge,
  input  logic                           cfg_bound_valid,
  input  logic [QUERY_BITS-1:0]          cfg_query,
  input  logic [BOUND_BITS-1:0]          cfg_bound,
  output logic                           match_valid,
  output logic [QUERIES-1:0]             match_vector,
  input  logic                           bist_mode,
  input  logic                           bist_start,
  output logic                           bist_done,
  output logic [LANE_MACROS-1:0]         bist_fail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           test_mode,
  input  logic [LANE_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           scan_en,
  output logic [LANE_CHAINS-1:0]         scan_out
);

  logic                           reset_n;
  logic                           tuple_valid_in;
  logic [TUPLE_BITS-1:0]          tuple_code_in;
  logic                           row_valid_in;
  logic [BUCKET_BITS-1:0]         row_in;
  logic [COLUMNS*ACCEPT_BITS-1:0] accept_in;
  logic [COLUMNS*EDGE_BITS-1:0]   edge_in;
  logic                           bound_valid_in;
  logic [QUERY_BITS-1:0]          query_in;
  logic [BOUND_BITS-1:0]          bound_in;
  logic                           bist_mode_in;
  logic                           bist_start_in;
  logic                           lookup_valid;
  logic                           compare_valid;
  logic [COLUMNS*QUERIES-1:0]     column_result;
  logic [COLUMNS-1:0]             accept_fail;
  logic [COLUMNS-1:0]             edge_fail;
  logic                           bist_ce;
  logic                           bist_we;
  logic [7:0]                     bist_addr;
  logic                           bist_wdata;
  logic                           bist_check;
  logic                           bist_expect;
  logic                           bist_clear;
  logic                           bist_finished;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                           bist_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register control inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tuple_valid_in <= 1'b0;
      row_valid_in <= 1'b0;
      bound_valid_in <= 1'b0;
      bist_mode_in <= 1'b0;
      bist_start_in <= 1'b0;
    end else begin
      tuple_valid_in <= tuple_valid;
      row_valid_in <= cfg_row_valid;
      bound_valid_in <= cfg_bound_valid;
      bist_mode_in <= bist_mode;
      bist_start_in <= bist_start;
    end
  end

  // Register data inputs
  always_ff @(posedge clk) begin
    tuple_code_in <= tuple_code;
    row_in <= cfg_row;
    accept_in <= cfg_accept;
    edge_in <= cfg_edge;
    query_in <= cfg_query;
    bound_in <= cfg_bound;
  end

  // Follow tuple through lookup and compare
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      lookup_valid <= tuple_valid_in;
      compare_valid <= lookup_valid;
    end
  end

  // Columns
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    spf_column u_column (
      .clk,
      .rst_n(reset_n),
      .scan_en,
      .tuple_valid(tuple_valid_in),
      .tuple_code(tuple_code_in[CODE_BITS*c +: CODE_BITS]),
      .row_valid(row_valid_in),
      .row(row_in),
      .row_accept(accept_in[ACCEPT_BITS*c +: ACCEPT_BITS]),
      .row_edge(edge_in[EDGE_BITS*c +: EDGE_BITS]),
      .bound_valid(bound_valid_in),
      .query(query_in),
      .bound(bound_in[BOUND_PAIR_BITS*c +: BOUND_PAIR_BITS]),
      .result(column_result[QUERIES*c +: QUERIES]),
      .bist_mode(bist_mode_in),
      .bist_ce,
      .bist_we,
      .bist_addr,
      .bist_wdata,
      .bist_check,
      .bist_expect,
      .bist_clear,
      .accept_fail(accept_fail[c]),
      .edge_fail(edge_fail[c])
    );
  end

  // Merge columns into match register
  spf_merge u_merge (
    .clk,
    .rst_n(reset_n),
    .valid(compare_valid),
    .column_result,
    .match_valid,
    .match_vector
  );

  // Memory test
  spf_bist_ctrl u_bist_ctrl (
    .clk,
    .rst_n(reset_n),
    .start(bist_start_in),
    .busy(bist_busy),
    .done(bist_finished),
    .ce(bist_ce),
    .we(bist_we),
    .addr(bist_addr),
    .wdata(bist_wdata),
    .check(bist_check),
    .expected(bist_expect),
    .clear(bist_clear)
  );

  // Register test status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_finished;
      bist_fail <= {edge_fail, accept_fail};
    end
  end

  // Leave chain ends open
  // Chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

endmodule
