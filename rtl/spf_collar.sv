// Memory collar

module spf_collar #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 func_ce,
  input  logic                 func_we,
  input  logic [ADDR_BITS-1:0] func_addr,
  input  logic [DATA_BITS-1:0] func_wdata,
  output logic [DATA_BITS-1:0] read_data,
  input  logic                 bist_mode,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic                 bist_wdata,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic                 bist_fail,
  output logic                 macro_ce,
  output logic                 macro_we,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [DATA_BITS-1:0] macro_wdata,
  input  logic [DATA_BITS-1:0] macro_read_data
);

  logic test_read_issued;
  logic test_read_captured;
  logic any_one;
  logic all_one;
  logic mismatch;

  // Select macro inputs
  assign macro_ce = bist_mode ? bist_ce : func_ce;
  assign macro_we = bist_mode ? bist_we : func_we;
  assign macro_addr = bist_mode ? bist_addr : func_addr;
  assign macro_wdata = bist_mode ? {DATA_BITS{bist_wdata}} : func_wdata;

  // Capture read data
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // Track reads under test
  // A check counts only if this macro really read two edges earlier. The
  // bounds macro is disabled above its 64 words while the controller
  // sequence runs on, and its read register then holds no defined word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_read_issued <= 1'b0;
      test_read_captured <= 1'b0;
    end else begin
      test_read_issued <= bist_mode & bist_ce & ~bist_we;
      test_read_captured <= test_read_issued;
    end
  end

  // Compare with expected word
  // Reduce the word before the expectation is applied, so that the shared
  // expect net drives one gate a macro rather than every data bit.
  assign any_one = |read_data;
  assign all_one = &read_data;
  assign mismatch = bist_expect ? !all_one : any_one;

  // Hold fail flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && test_read_captured && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
