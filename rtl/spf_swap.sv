// Query set swap

module spf_swap
  import spf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           start,
  input  logic                           ingress_ready,
  output logic                           read_enable,
  output logic [BUCKET_BITS-1:0]         read_row,
  input  logic [COLUMNS*ACCEPT_BITS-1:0] read_accept,
  input  logic [COLUMNS*EDGE_BITS-1:0]   read_edge,
  input  logic [BOUND_BITS-1:0]          read_bounds,
  output logic                           cfg_row_valid,
  output logic [BUCKET_BITS-1:0]         cfg_row,
  output logic [COLUMNS*ACCEPT_BITS-1:0] cfg_accept,
  output logic [COLUMNS*EDGE_BITS-1:0]   cfg_edge,
  output logic                           cfg_bound_valid,
  output logic [QUERY_BITS-1:0]          cfg_query,
  output logic [BOUND_BITS-1:0]          cfg_bound,
  output logic [COLUMNS*ACCEPT_BITS-1:0] east_accept,
  output logic [COLUMNS*EDGE_BITS-1:0]   east_edge,
  output logic                           done,
  output logic [15:0]                    swap_stall
);

  localparam logic [BUCKET_BITS-1:0] LAST_ROW = BUCKET_BITS'(ROWS - 1);
  localparam logic [BUCKET_BITS-1:0] RESUME_ROW = BUCKET_BITS'(ROWS - 2);

  logic                   address_valid;
  logic [BUCKET_BITS-1:0] address_row;
  logic                   data_valid;
  logic [BUCKET_BITS-1:0] data_row;
  logic                   bus_clock;
  logic                   measuring;

  // Step through staging rows
  // Row 0 reaches the bus register three edges after its read, by which time
  // the last tuple accepted before the command has left the lane pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_row <= '0;
    end else if (start) begin
      read_enable <= 1'b1;
      read_row <= '0;
    end else if (read_enable) begin
      read_enable <= read_row != LAST_ROW;
      read_row <= read_row + 1'b1;
    end
  end

  // Follow the read through macro and collar register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      address_valid <= read_enable;
      data_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_row <= read_row;
    data_row <= address_row;
  end

  // Register bus controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_row_valid <= 1'b0;
      cfg_bound_valid <= 1'b0;
    end else begin
      cfg_row_valid <= data_valid;
      cfg_bound_valid <= data_valid & (data_row < BUCKET_BITS'(QUERIES));
    end
  end

  // Register bus data
  // The matrix rows have one register set for the west lanes (cfg_accept,
  // cfg_edge) and an equal one for the east lanes (east_accept, east_edge).
  // Each bit is loaded from the staging macro of its column, which stands
  // under the west or the east lane column, and one register for all four
  // lanes stood about 270 um from one pair of lane pins, which missed setup
  // at sign-off (top run 17). The synthesis keeps equal registers apart. Row,
  // query and bounds stay single, which holds the top's flops under the 12
  // chains of 900.
  spf_clock_gate u_bus_gate (
    .clk,
    .enable(data_valid),
    .test_enable(scan_en),
    .gated_clock(bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    cfg_row <= data_row;
    cfg_query <= data_row[QUERY_BITS-1:0];
    cfg_accept <= read_accept;
    cfg_edge <= read_edge;
    cfg_bound <= read_bounds;
    east_accept <= read_accept;
    east_edge <= read_edge;
  end

  // Reopen the ingress
  // Done is raised as the bus takes the second to last row. The ingress
  // adds one edge, so the first new tuple reads its row in the lane one
  // edge after the last row was written there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= data_valid & (data_row == RESUME_ROW);
    end
  end

  // Measure stall
  // Ready is low at the two edges that follow the command before the
  // start pulse is seen, so the count begins at 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_stall <= '0;
      measuring <= 1'b0;
    end else if (start) begin
      swap_stall <= 16'd2;
      measuring <= 1'b1;
    end else if (measuring) begin
      if (ingress_ready) begin
        measuring <= 1'b0;
      end else if (swap_stall != 16'hffff) begin
        swap_stall <= swap_stall + 16'd1;
      end
    end
  end

endmodule
