// Stream ingress

module spf_ingress
  import spf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pin_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [IN_DATA_BITS-1:0]     s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [IN_DATA_BITS/8-1:0]   s_axis_tkeep,
  input  logic                        s_axis_tuser,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,
  output logic [SLOTS-1:0]            slot_valid,
  output logic [SLOTS*TUPLE_BITS-1:0] slot_code,
  output logic                        tuple_beat,
  output logic                        tuple_last,
  output logic                        command_valid,
  output logic [7:0]                  command_opcode,
  output logic [7:0]                  command_index,
  output logic [2:0]                  command_column,
  output logic                        command_clear,
  output logic [BOUND_BITS-1:0]       command_payload,
  input  logic                        resume,
  input  logic                        credit_take,
  input  logic                        credit_return,
  output logic                        credit_free,
  output logic [15:0]                 malformed_slots
);

  localparam int KEEP_SLOT_BITS = SLOT_IN_BITS / 8;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_LIMIT = CREDIT_BITS'(CREDITS);

  logic                   tready_q;
  logic                   accept;
  logic                   accept_tuple;
  logic                   load;
  logic [7:0]             port_opcode;
  logic                   stop_command;
  logic                   stopped_q;
  logic                   stopped_next;
  logic [3:0]             release_q;
  logic [CREDIT_BITS-1:0] credits_q;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [SLOTS-1:0]       slot_full;
  logic [SLOTS-1:0]       slot_malformed;
  logic [SLOTS-1:0]       malformed_q;
  logic [2:0]             malformed_beat;
  logic [16:0]            malformed_sum;
  logic [7:0]             payload_extra_q;

  // Drive ready
  // The pin term keeps any edge that samples reset from completing a handshake.
  // The AND gate drives the port alone, so that the path from the rst_n pin to
  // the s_axis_tready pin holds one gate.
  assign s_axis_tready = tready_q & pin_rst_n;

  // Accept a beat
  // The accept leaves out the pin term. At the first edge that samples rst_n
  // low, the port refuses the beat, but the registers below may load it; the
  // reset register is low from that edge, so they are cleared at the next edge
  // before the beat reaches a command, a counter or a lane register that the
  // lane reset does not clear.
  assign accept = s_axis_tvalid & tready_q;
  assign accept_tuple = accept & ~s_axis_tuser;

  // Classify slots
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign slot_full[k] = &s_axis_tkeep[KEEP_SLOT_BITS*k +: KEEP_SLOT_BITS];
    assign slot_malformed[k] = |s_axis_tkeep[KEEP_SLOT_BITS*k +: KEEP_SLOT_BITS] & ~slot_full[k];
  end

  // Detect stopping commands
  assign port_opcode = s_axis_tdata[7:0];
  assign stop_command = s_axis_tuser & (port_opcode == OP_SWAP || port_opcode == OP_BIST || port_opcode == OP_READ_COUNTERS || port_opcode == OP_READ_STATUS);

  // Hold stop until the command completes
  assign stopped_next = (accept & stop_command) | (stopped_q & ~resume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped_q <= 1'b0;
    end else begin
      stopped_q <= stopped_next;
    end
  end

  // Count credits
  assign credits_next = credits_q + CREDIT_BITS'(accept_tuple) + CREDIT_BITS'(credit_take) - CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_next;
    end
  end

  assign credit_free = credits_q < CREDIT_LIMIT;

  // Delay ready after reset
  // Ready first rises at the fourth edge after reset ends, once the top
  // reset register and both lane reset stages have been released.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[2:0], 1'b1};
    end
  end

  // Compute next ready from the beat being accepted
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= release_q[3] & ~stopped_next & (credits_next < CREDIT_LIMIT);
    end
  end

  // Register beat controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tuple_beat <= 1'b0;
      command_valid <= 1'b0;
      slot_valid <= '0;
      malformed_q <= '0;
    end else begin
      tuple_beat <= accept_tuple;
      command_valid <= accept & s_axis_tuser;
      slot_valid <= {SLOTS{accept_tuple}} & slot_full;
      malformed_q <= {SLOTS{accept_tuple}} & slot_malformed;
    end
  end

  // Register beat data
  // The load enable leaves out the reset pin, which reaches the port late
  // and would otherwise drive the enable of every data flop. A beat loaded
  // during reset is never marked valid.
  assign load = s_axis_tvalid & tready_q;

  always_ff @(posedge clk) begin
    if (load) begin
      tuple_last <= s_axis_tlast;
      payload_extra_q <= s_axis_tdata[2*SLOT_IN_BITS+TUPLE_BITS +: 8];
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_code
    always_ff @(posedge clk) begin
      if (load) begin
        slot_code[TUPLE_BITS*k +: TUPLE_BITS] <= s_axis_tdata[SLOT_IN_BITS*k +: TUPLE_BITS];
      end
    end
  end

  // Map command fields onto the slot registers
  // The payload starts at slot 2, and its bits 127 to 120 fall in the
  // ignored byte of that slot, which has its own register.
  assign command_opcode = slot_code[7:0];
  assign command_index = slot_code[15:8];
  assign command_column = slot_code[18:16];
  assign command_clear = slot_code[24];
  assign command_payload = {slot_code[3*TUPLE_BITS +: BOUND_BITS-SLOT_IN_BITS], payload_extra_q, slot_code[2*TUPLE_BITS +: TUPLE_BITS]};

  // Count malformed slots
  assign malformed_beat = 3'(malformed_q[0]) + 3'(malformed_q[1]) + 3'(malformed_q[2]) + 3'(malformed_q[3]);
  assign malformed_sum = {1'b0, malformed_slots} + 17'(malformed_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_slots <= '0;
    end else if (malformed_sum[16]) begin
      malformed_slots <= '1;
    end else begin
      malformed_slots <= malformed_sum[15:0];
    end
  end

endmodule
