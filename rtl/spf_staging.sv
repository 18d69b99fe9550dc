// Staging query set

module spf_staging
  import spf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [COLUMNS-1:0]             write_accept,
  input  logic [COLUMNS-1:0]             write_edge,
  input  logic                           write_bounds,
  input  logic [7:0]                     write_row,
  input  logic [BOUND_BITS-1:0]          write_data,
  input  logic                           read_enable,
  input  logic [7:0]                     read_row,
  output logic [COLUMNS*ACCEPT_BITS-1:0] read_accept,
  output logic [COLUMNS*EDGE_BITS-1:0]   read_edge,
  output logic [BOUND_BITS-1:0]          read_bounds,
  input  logic                           bist_mode,
  input  logic                           bist_start,
  output logic                           bist_done,
  output logic [TOP_MACROS-1:0]          bist_fail
);

  localparam int BOUNDS_WORD_BITS = 256;
  localparam int BOUNDS_ADDR_BITS = 6;

  logic [7:0]                  address;
  logic                        bounds_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BOUNDS_WORD_BITS-1:0] bounds_word;
  logic                        bist_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COLUMNS-1:0]          accept_fail;
  logic [COLUMNS-1:0]          edge_fail;
  logic                        bounds_fail;
  logic                        bist_ce;
  logic                        bist_we;
  logic [7:0]                  bist_addr;
  logic                        bist_wdata;
  logic                        bist_check;
  logic                        bist_expect;
  logic                        bist_clear;
  logic                        bounds_in_range;

  // Share the port between writes and swap reads
  // Commands and the swap never overlap because the swap stops the ingress.
  assign address = read_enable ? read_row : write_row;
  assign bounds_read = read_enable & (read_row < 8'(QUERIES));

  // Matrix memories
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    spf_sram_256x64 u_accept_ram (
      .clk,
      .rst_n,
      .func_ce(write_accept[c] | read_enable),
      .func_we(write_accept[c]),
      .func_addr(address),
      .func_wdata(write_data[ACCEPT_BITS-1:0]),
      .read_data(read_accept[ACCEPT_BITS*c +: ACCEPT_BITS]),
      .bist_mode,
      .bist_ce,
      .bist_we,
      .bist_addr,
      .bist_wdata,
      .bist_check,
      .bist_expect,
      .bist_clear,
      .bist_fail(accept_fail[c])
    );

    spf_sram_256x128 u_edge_ram (
      .clk,
      .rst_n,
      .func_ce(write_edge[c] | read_enable),
      .func_we(write_edge[c]),
      .func_addr(address),
      .func_wdata(write_data[EDGE_BITS-1:0]),
      .read_data(read_edge[EDGE_BITS*c +: EDGE_BITS]),
      .bist_mode,
      .bist_ce,
      .bist_we,
      .bist_addr,
      .bist_wdata,
      .bist_check,
      .bist_expect,
      .bist_clear,
      .bist_fail(edge_fail[c])
    );
  end

  // Bounds memory
  // Its controller runs the 256-word sequence, so enables are dropped above
  // word 63 to keep the March order within the 64 words.
  assign bounds_in_range = bist_addr[7:BOUNDS_ADDR_BITS] == '0;

  spf_sram_64x256 u_bounds_ram (
    .clk,
    .rst_n,
    .func_ce(write_bounds | bounds_read),
    .func_we(write_bounds),
    .func_addr(address[BOUNDS_ADDR_BITS-1:0]),
    .func_wdata({{(BOUNDS_WORD_BITS-BOUND_BITS){1'b0}}, write_data}),
    .read_data(bounds_word),
    .bist_mode,
    .bist_ce(bist_ce & bounds_in_range),
    .bist_we(bist_we & bounds_in_range),
    .bist_addr(bist_addr[BOUNDS_ADDR_BITS-1:0]),
    .bist_wdata,
    .bist_check,
    .bist_expect,
    .bist_clear,
    .bist_fail(bounds_fail)
  );

  assign read_bounds = bounds_word[BOUND_BITS-1:0];

  // Memory test
  spf_bist_ctrl u_bist_ctrl (
    .clk,
    .rst_n,
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .ce(bist_ce),
    .we(bist_we),
    .addr(bist_addr),
    .wdata(bist_wdata),
    .check(bist_check),
    .expected(bist_expect),
    .clear(bist_clear)
  );

  assign bist_fail = {bounds_fail, edge_fail, accept_fail};

endmodule
