// Tuple distributor

module spf_distributor
  import spf_pkg::*;
(
  input  logic [SLOTS-1:0]            slot_valid,
  input  logic [SLOTS*TUPLE_BITS-1:0] slot_code,
  output logic [SLOTS-1:0]            tuple_valid,
  output logic [SLOTS*TUPLE_BITS-1:0] tuple_code
);

  // Route slot k to lane k
  // Buffering for the run to the far lanes is added in the layout.
  for (genvar k = 0; k < SLOTS; k++) begin : g_lane
    assign tuple_valid[k] = slot_valid[k];
    assign tuple_code[TUPLE_BITS*k +: TUPLE_BITS] = slot_code[TUPLE_BITS*k +: TUPLE_BITS];
  end

endmodule
