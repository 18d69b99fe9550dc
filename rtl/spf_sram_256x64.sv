// Accept matrix memory

module spf_sram_256x64
  import spf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   func_ce,
  input  logic                   func_we,
  input  logic [7:0]             func_addr,
  input  logic [ACCEPT_BITS-1:0] func_wdata,
  output logic [ACCEPT_BITS-1:0] read_data,
  input  logic                   bist_mode,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_wdata,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  input  logic                   bist_clear,
  output logic                   bist_fail
);

  logic                   macro_ce;
  logic                   macro_we;
  logic [7:0]             macro_addr;
  logic [ACCEPT_BITS-1:0] macro_wdata;
  logic [ACCEPT_BITS-1:0] macro_read_data;

  spf_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(ACCEPT_BITS)
  ) u_collar (
    .clk,
    .rst_n,
    .func_ce,
    .func_we,
    .func_addr,
    .func_wdata,
    .read_data,
    .bist_mode,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_wdata,
    .bist_check,
    .bist_expect,
    .bist_clear,
    .bist_fail,
    .macro_ce,
    .macro_we,
    .macro_addr,
    .macro_wdata,
    .macro_read_data
  );

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_read_data)
  );

endmodule
