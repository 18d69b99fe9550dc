diff -u a/rtl/spf_ingress.sv b/rtl/spf_ingress.sv
--- a/rtl/spf_ingress.sv
+++ b/rtl/spf_ingress.sv
@@ -41,6 +41,10 @@
   logic                   accept_tuple;
   logic                   load;
   logic [7:0]             port_opcode;
+  logic                   header_bad;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [IN_DATA_BITS-1:0] beat_data;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic                   stop_command;
   logic                   stopped_q;
   logic                   stopped_next;
@@ -75,8 +79,21 @@
     assign slot_malformed[k] = |s_axis_tkeep[KEEP_SLOT_BITS*k +: KEEP_SLOT_BITS] & ~slot_full[k];
   end
 
+  // Check the header bits of a command beat
+  // From release 1.4, a command beat with any of bits 31 to 19 set is
+  // rejected, but for the clear bit (24) of READ_COUNTERS and READ_STATUS.
+  // Of the defined opcodes only these two have bit 6 set or bits 5 and 4
+  // both set, and any other opcode is rejected whatever its clear bit.
+  // Such a beat is taken in with bit 7 of its opcode set, which no defined
+  // opcode has: it then stops nothing, and the command decoder rejects and
+  // counts it as it does an unknown opcode. Tuple beats are taken in as
+  // they come.
+  assign header_bad = s_axis_tuser & (|s_axis_tdata[31:25] | |s_axis_tdata[23:19] |
+                                      (s_axis_tdata[24] & ~(s_axis_tdata[6] | (s_axis_tdata[5] & s_axis_tdata[4]))));
+  assign beat_data = {s_axis_tdata[IN_DATA_BITS-1:8], s_axis_tdata[7] | header_bad, s_axis_tdata[6:0]};
+
   // Detect stopping commands
-  assign port_opcode = s_axis_tdata[7:0];
+  assign port_opcode = beat_data[7:0];
   assign stop_command = s_axis_tuser & (port_opcode == OP_SWAP || port_opcode == OP_BIST || port_opcode == OP_READ_COUNTERS || port_opcode == OP_READ_STATUS);
 
   // Hold stop until the command completes
@@ -154,7 +171,7 @@
   for (genvar k = 0; k < SLOTS; k++) begin : g_code
     always_ff @(posedge clk) begin
       if (load) begin
-        slot_code[TUPLE_BITS*k +: TUPLE_BITS] <= s_axis_tdata[SLOT_IN_BITS*k +: TUPLE_BITS];
+        slot_code[TUPLE_BITS*k +: TUPLE_BITS] <= beat_data[SLOT_IN_BITS*k +: TUPLE_BITS];
       end
     end
   end
