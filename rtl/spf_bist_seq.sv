// Memory test sequencer

module spf_bist_seq
  import spf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  output logic                         bist_mode,
  output logic [LANES-1:0]             lane_start,
  input  logic [LANES-1:0]             lane_done,
  input  logic [LANES*LANE_MACROS-1:0] lane_fail,
  output logic                         staging_start,
  input  logic                         staging_done,
  input  logic [TOP_MACROS-1:0]        staging_fail,
  output logic                         mask_clear,
  output logic                         status_request,
  input  logic                         status_queued,
  output logic [MACROS-1:0]            bist_fail,
  output logic [15:0]                  bist_cycles,
  output logic                         bist_ran
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] SETTLE = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] REPORT = 3'd4;

  localparam logic [3:0] DRAIN_WAIT = 4'd3;
  localparam logic [3:0] SETTLE_WAIT = 4'd3;
  localparam logic [3:0] DONE_GUARD = 4'd7;

  localparam logic [1:0] LANES_LOW = 2'd0;
  localparam logic [1:0] LANES_HIGH = 2'd1;
  localparam logic [1:0] STAGING = 2'd2;

  logic [2:0]                   state;
  logic [3:0]                   wait_count;
  logic [1:0]                   group;
  logic                         group_done;
  logic [LANES-1:0]             lane_done_q;
  logic [LANES*LANE_MACROS-1:0] lane_fail_q;
  logic                         measuring;

  // Register lane status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done_q <= '0;
      lane_fail_q <= '0;
    end else begin
      lane_done_q <= lane_done;
      lane_fail_q <= lane_fail;
    end
  end

  // Decode end of the running group
  always_comb begin
    case (group)
      LANES_LOW: group_done = lane_done_q[0] & lane_done_q[1];
      LANES_HIGH: group_done = lane_done_q[2] & lane_done_q[3];
      default: group_done = staging_done;
    endcase
  end

  // Step through the power groups
  // Done levels still show the previous run for a few edges after a start
  // pulse, so they are ignored until the guard count has run out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      group <= LANES_LOW;
      bist_mode <= 1'b0;
      lane_start <= '0;
      staging_start <= 1'b0;
      mask_clear <= 1'b0;
      status_request <= 1'b0;
      bist_fail <= '0;
      bist_ran <= 1'b0;
    end else begin
      lane_start <= '0;
      staging_start <= 1'b0;
      mask_clear <= 1'b0;
      status_request <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            wait_count <= DRAIN_WAIT;
            bist_fail <= '0;
          end
        end
        DRAIN: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            state <= SETTLE;
            wait_count <= SETTLE_WAIT;
            bist_mode <= 1'b1;
          end
        end
        SETTLE: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            state <= RUN;
            wait_count <= DONE_GUARD;
            group <= LANES_LOW;
            lane_start <= 4'b0011;
          end
        end
        RUN: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else if (group_done) begin
            wait_count <= DONE_GUARD;
            case (group)
              LANES_LOW: begin
                bist_fail[0 +: 2*LANE_MACROS] <= lane_fail_q[0 +: 2*LANE_MACROS];
                group <= LANES_HIGH;
                lane_start <= 4'b1100;
              end
              LANES_HIGH: begin
                bist_fail[2*LANE_MACROS +: 2*LANE_MACROS] <= lane_fail_q[2*LANE_MACROS +: 2*LANE_MACROS];
                group <= STAGING;
                staging_start <= 1'b1;
              end
              default: begin
                bist_fail[LANES*LANE_MACROS +: TOP_MACROS] <= staging_fail;
                state <= REPORT;
                bist_mode <= 1'b0;
                bist_ran <= 1'b1;
                mask_clear <= 1'b1;
                status_request <= 1'b1;
              end
            endcase
          end
        end
        default: begin
          if (status_queued) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Measure run length
  // The count is kept one edge ahead and frozen by the push itself, so the
  // status beat carries the edges from the command to its own entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cycles <= '0;
      measuring <= 1'b0;
    end else if (start) begin
      bist_cycles <= 16'd3;
      measuring <= 1'b1;
    end else if (measuring) begin
      if (status_queued) begin
        measuring <= 1'b0;
      end else if (bist_cycles != 16'hffff) begin
        bist_cycles <= bist_cycles + 16'd1;
      end
    end
  end

endmodule
