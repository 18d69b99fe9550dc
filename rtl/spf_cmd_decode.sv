// Command decoder

module spf_cmd_decode
  import spf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  command_valid,
  input  logic [7:0]            command_opcode,
  input  logic [7:0]            command_index,
  input  logic [2:0]            command_column,
  input  logic                  command_clear,
  input  logic [BOUND_BITS-1:0] command_payload,
  output logic [COLUMNS-1:0]    write_accept,
  output logic [COLUMNS-1:0]    write_edge,
  output logic                  write_bounds,
  output logic [7:0]            write_row,
  output logic [BOUND_BITS-1:0] write_data,
  output logic [QUERIES-1:0]    staging_mask,
  output logic                  swap_start,
  output logic                  bist_start,
  output logic                  read_counters,
  output logic                  read_clear,
  output logic                  read_status,
  output logic [15:0]           rejected_commands
);

  logic       column_valid;
  logic       stage_accept;
  logic       stage_edge;
  logic       stage_bounds;
  logic       stage_mask;
  logic       swap;
  logic       bist;
  logic       counters;
  logic       status;
  logic       rejected;
  logic [COLUMNS-1:0] column_select;

  // Decode opcode and fields
  assign column_valid = command_column < 3'(COLUMNS);
  assign stage_accept = command_valid & (command_opcode == OP_STAGE_ACCEPT) & column_valid;
  assign stage_edge = command_valid & (command_opcode == OP_STAGE_EDGE) & column_valid;
  assign stage_bounds = command_valid & (command_opcode == OP_STAGE_BOUNDS) & (command_index < 8'(QUERIES));
  assign stage_mask = command_valid & (command_opcode == OP_STAGE_MASK);
  assign swap = command_valid & (command_opcode == OP_SWAP);
  assign bist = command_valid & (command_opcode == OP_BIST);
  assign counters = command_valid & (command_opcode == OP_READ_COUNTERS);
  assign status = command_valid & (command_opcode == OP_READ_STATUS);
  assign rejected = command_valid & ~(stage_accept | stage_edge | stage_bounds | stage_mask | swap | bist | counters | status);

  for (genvar c = 0; c < COLUMNS; c++) begin : g_select
    assign column_select[c] = command_column == 3'(c);
  end

  // Register staging write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_accept <= '0;
      write_edge <= '0;
      write_bounds <= 1'b0;
    end else begin
      write_accept <= {COLUMNS{stage_accept}} & column_select;
      write_edge <= {COLUMNS{stage_edge}} & column_select;
      write_bounds <= stage_bounds;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      write_row <= command_index;
      write_data <= command_payload;
    end
  end

  // Load staging mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_mask <= '0;
    end else if (stage_mask) begin
      staging_mask <= command_payload[QUERIES-1:0];
    end
  end

  // Issue command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_start <= 1'b0;
      bist_start <= 1'b0;
      read_counters <= 1'b0;
      read_clear <= 1'b0;
      read_status <= 1'b0;
    end else begin
      swap_start <= swap;
      bist_start <= bist;
      read_counters <= counters;
      read_clear <= counters & command_clear;
      read_status <= status;
    end
  end

  // Count rejected commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected_commands <= '0;
    end else if (rejected && rejected_commands != 16'hffff) begin
      rejected_commands <= rejected_commands + 16'd1;
    end
  end

endmodule
