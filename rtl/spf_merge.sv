// Column merge

module spf_merge
  import spf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       valid,
  input  logic [COLUMNS*QUERIES-1:0] column_result,
  output logic                       match_valid,
  output logic [QUERIES-1:0]         match_vector
);

  logic [QUERIES-1:0] all_columns;

  // AND the column results
  always_comb begin
    all_columns = '1;
    for (int c = 0; c < COLUMNS; c++) begin
      all_columns = all_columns & column_result[QUERIES*c +: QUERIES];
    end
  end

  // Register match
  // An empty slot gives zero, which also hides the undefined read data of
  // macros that were not enabled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    match_vector <= valid ? all_columns : '0;
  end

endmodule
