// Filter column

module spf_column
  import spf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       tuple_valid,
  input  logic [CODE_BITS-1:0]       tuple_code,
  input  logic                       row_valid,
  input  logic [BUCKET_BITS-1:0]     row,
  input  logic [ACCEPT_BITS-1:0]     row_accept,
  input  logic [EDGE_BITS-1:0]       row_edge,
  input  logic                       bound_valid,
  input  logic [QUERY_BITS-1:0]      query,
  input  logic [BOUND_PAIR_BITS-1:0] bound,
  output logic [QUERIES-1:0]         result,
  input  logic                       bist_mode,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_wdata,
  input  logic                       bist_check,
  input  logic                       bist_expect,
  input  logic                       bist_clear,
  output logic                       accept_fail,
  output logic                       edge_fail
);

  localparam int QUERIES_PER_OFFSET = 16;
  localparam int OFFSET_COPIES = (QUERIES + QUERIES_PER_OFFSET - 1) / QUERIES_PER_OFFSET;

  logic                   lookup_ce;
  logic [BUCKET_BITS-1:0] lookup_addr;
  logic [ACCEPT_BITS-1:0] accept_data;
  logic [EDGE_BITS-1:0]   edge_data;
  logic [OFFSET_BITS-1:0] offset [OFFSET_COPIES];
  logic [QUERIES-1:0]     above_low;
  logic [QUERIES-1:0]     below_high;

  // Select row write or bucket lookup
  assign lookup_ce = row_valid | tuple_valid;
  assign lookup_addr = row_valid ? row : tuple_code[CODE_BITS-1:OFFSET_BITS];

  // Matrix memories
  spf_sram_256x64 u_accept_ram (
    .clk,
    .rst_n,
    .func_ce(lookup_ce),
    .func_we(row_valid),
    .func_addr(lookup_addr),
    .func_wdata(row_accept),
    .read_data(accept_data),
    .bist_mode,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_wdata,
    .bist_check,
    .bist_expect,
    .bist_clear,
    .bist_fail(accept_fail)
  );

  spf_sram_256x128 u_edge_ram (
    .clk,
    .rst_n,
    .func_ce(lookup_ce),
    .func_we(row_valid),
    .func_addr(lookup_addr),
    .func_wdata(row_edge),
    .read_data(edge_data),
    .bist_mode,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_wdata,
    .bist_check,
    .bist_expect,
    .bist_clear,
    .bist_fail(edge_fail)
  );

  // Delay offset to meet read data
  // Keep one copy for every 16 queries. A single register would drive 128
  // comparators, and its buffer tree takes most of the cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < OFFSET_COPIES; k++) begin
      offset[k] <= tuple_code[OFFSET_BITS-1:0];
    end
  end

  for (genvar q = 0; q < QUERIES; q++) begin : g_query
    logic                   bound_load;
    logic                   bound_clock;
    logic [OFFSET_BITS-1:0] low_bound;
    logic [OFFSET_BITS-1:0] high_bound;
    logic                   lower_edge;
    logic                   upper_edge;

    // Load bounds of this query
    assign bound_load = bound_valid && (query == QUERY_BITS'(q));

    spf_clock_gate u_bound_gate (
      .clk,
      .enable(bound_load),
      .test_enable(scan_en),
      .gated_clock(bound_clock)
    );

    always_ff @(posedge bound_clock) begin
      low_bound <= bound[OFFSET_BITS-1:0];
      high_bound <= bound[BOUND_PAIR_BITS-1:OFFSET_BITS];
    end

    // Compare offset with bounds
    always_ff @(posedge clk) begin
      above_low[q] <= offset[q / QUERIES_PER_OFFSET] >= low_bound;
      below_high[q] <= offset[q / QUERIES_PER_OFFSET] <= high_bound;
    end

    // Form column result
    assign lower_edge = edge_data[q];
    assign upper_edge = edge_data[QUERIES+q];
    assign result[q] = accept_data[q] | ((lower_edge | upper_edge) & (!lower_edge | above_low[q]) & (!upper_edge | below_high[q]));
  end

endmodule
