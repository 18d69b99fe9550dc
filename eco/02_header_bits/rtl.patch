diff -ru a/rtl/spf_cmd_decode.sv b/rtl/spf_cmd_decode.sv
--- a/rtl/spf_cmd_decode.sv	2026-12-25 19:36:17.036290547 +0000
+++ b/rtl/spf_cmd_decode.sv	2026-12-25 20:46:05.311195608 +0000
@@ -11,6 +11,9 @@
   input  logic [2:0]            command_column,
   input  logic                  command_clear,
   input  logic [BOUND_BITS-1:0] command_payload,
+  input  logic                  header_stage_clear,
+  input  logic                  header_read_clear,
+  input  logic                  barred_stop,
   output logic [COLUMNS-1:0]    write_accept,
   output logic [COLUMNS-1:0]    write_edge,
   output logic                  write_bounds,
@@ -36,6 +39,8 @@
   logic       counters;
   logic       status;
   logic       rejected;
+  logic       stage_barred;
+  logic       rejected_late_n;
   logic [COLUMNS-1:0] column_select;
 
   // Decode opcode and fields
@@ -50,6 +55,14 @@
   assign status = command_valid & (command_opcode == OP_READ_STATUS);
   assign rejected = command_valid & ~(stage_accept | stage_edge | stage_bounds | stage_mask | swap | bist | counters | status);
 
+  // Take only commands whose header is clear
+  // From release 1.5, a barred command (see the ingress) writes, loads and
+  // starts nothing: each register below that a command loads at the next
+  // edge is gated with the header flag that its opcode needs. Clear (bit 24)
+  // bars STAGE_*, SWAP and BIST, and is allowed on READ_COUNTERS and
+  // READ_STATUS.
+  assign stage_barred = ~header_stage_clear & (stage_accept | stage_edge | stage_bounds | stage_mask);
+
   for (genvar c = 0; c < COLUMNS; c++) begin : g_select
     assign column_select[c] = command_column == 3'(c);
   end
@@ -61,9 +74,9 @@
       write_edge <= '0;
       write_bounds <= 1'b0;
     end else begin
-      write_accept <= {COLUMNS{stage_accept}} & column_select;
-      write_edge <= {COLUMNS{stage_edge}} & column_select;
-      write_bounds <= stage_bounds;
+      write_accept <= {COLUMNS{stage_accept & header_stage_clear}} & column_select;
+      write_edge <= {COLUMNS{stage_edge & header_stage_clear}} & column_select;
+      write_bounds <= stage_bounds & header_stage_clear;
     end
   end
 
@@ -78,7 +91,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       staging_mask <= '0;
-    end else if (stage_mask) begin
+    end else if (stage_mask & header_stage_clear) begin
       staging_mask <= command_payload[QUERIES-1:0];
     end
   end
@@ -92,15 +105,26 @@
       read_clear <= 1'b0;
       read_status <= 1'b0;
     end else begin
-      swap_start <= swap;
-      bist_start <= bist;
-      read_counters <= counters;
-      read_clear <= (counters | status) & command_clear;
-      read_status <= status;
+      swap_start <= swap & header_stage_clear;
+      bist_start <= bist & header_stage_clear;
+      read_counters <= counters & header_read_clear;
+      read_clear <= (counters | status) & command_clear & header_read_clear;
+      read_status <= status & header_read_clear;
     end
   end
 
-  // Count rejected commands
+  // Count rejected commands one edge late
+  // From release 1.5, a rejected command is counted from a register, active
+  // low, at the second edge after the one that accepted it, and a barred
+  // stopping command, from the ingress's release flag, at the third. No beat
+  // is accepted between a stopping command and its release, so at most one
+  // of them is counted at an edge, and a status beat reads the count later.
+  // The register also holds the count's saturation at its own edge, which
+  // the count checks again at the next.
+  always_ff @(posedge clk) begin
+    rejected_late_n <= ~(((rejected | (command_valid & stage_barred)) & (rejected_commands != 16'hffff)) | barred_stop);
+  end
+
   // A status read with clear starts the count again from the edge that
   // pushes its status beat. The ingress holds the stream from the read's
   // acceptance until that beat has left, so no command falls on that edge.
@@ -109,7 +133,7 @@
       rejected_commands <= '0;
     end else if (status_clear) begin
       rejected_commands <= '0;
-    end else if (rejected && rejected_commands != 16'hffff) begin
+    end else if (!rejected_late_n && rejected_commands != 16'hffff) begin
       rejected_commands <= rejected_commands + 16'd1;
     end
   end
diff -ru a/rtl/spf_ingress.sv b/rtl/spf_ingress.sv
--- a/rtl/spf_ingress.sv	2026-12-25 19:36:17.036786827 +0000
+++ b/rtl/spf_ingress.sv	2026-12-25 20:46:05.310900956 +0000
@@ -24,6 +24,9 @@
   output logic [2:0]                  command_column,
   output logic                        command_clear,
   output logic [BOUND_BITS-1:0]       command_payload,
+  output logic                        header_stage_clear,
+  output logic                        header_read_clear,
+  output logic                        barred_stop,
   input  logic                        resume,
   input  logic                        credit_take,
   input  logic                        credit_return,
@@ -53,6 +56,9 @@
   logic [2:0]             malformed_beat;
   logic [16:0]            malformed_sum;
   logic [7:0]             payload_extra_q;
+  logic [2:0]             header_set_q;
+  logic                   header_barred;
+  logic                   barred_stop_n;
 
   // Drive ready
   // The pin term keeps any edge that samples reset from completing a handshake.
@@ -79,8 +85,38 @@
   assign port_opcode = s_axis_tdata[7:0];
   assign stop_command = s_axis_tuser & (port_opcode == OP_SWAP || port_opcode == OP_BIST || port_opcode == OP_READ_COUNTERS || port_opcode == OP_READ_STATUS);
 
+  // Check the header bits of a command beat
+  // From release 1.5, a command beat with any of bits 31 to 19 set is barred,
+  // but for the clear bit (24) of READ_COUNTERS and READ_STATUS. Three
+  // registers take the header bits at every edge, so that the flags of the
+  // beat that an edge accepts are ready in the cycle after that edge, beside
+  // command_valid. One of them counts the clear bit with bits 25 to 19 and
+  // one leaves it out, so that the decoder takes each command with the flag
+  // that its opcode needs. Nothing of this lies between the ports and the
+  // stop decode.
+  always_ff @(posedge clk) begin
+    header_set_q <= {|s_axis_tdata[31:26], |{s_axis_tdata[25], s_axis_tdata[23:19]}, |s_axis_tdata[25:19]};
+  end
+
+  assign header_stage_clear = ~header_set_q[0] & ~header_set_q[2];
+  assign header_read_clear = ~header_set_q[1] & ~header_set_q[2];
+
+  // Bar the stopping command
+  // The stop register holds no opcode, so the flag here takes the whole rule:
+  // of the defined opcodes only the two read commands have bit 6 set or bits
+  // 5 and 4 both set, and clear is allowed on them alone.
+  assign header_barred = ~header_read_clear | (slot_code[24] & ~(slot_code[6] | (slot_code[5] & slot_code[4])));
+
   // Hold stop until the command completes
-  assign stopped_next = (accept & stop_command) | (stopped_q & ~resume);
+  // A barred stopping command is released at the second edge after the one
+  // that accepted it. Its flag is registered, active low, at the first, and
+  // resumes the ingress at the second.
+  always_ff @(posedge clk) begin
+    barred_stop_n <= ~(stopped_q & command_valid & header_barred);
+  end
+
+  assign barred_stop = ~barred_stop_n;
+  assign stopped_next = (accept & stop_command) | (stopped_q & ~resume & barred_stop_n);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/spf_top.sv b/rtl/spf_top.sv
--- a/rtl/spf_top.sv	2026-12-25 19:36:17.036966785 +0000
+++ b/rtl/spf_top.sv	2026-12-25 20:46:05.311368934 +0000
@@ -88,6 +88,9 @@
   logic                           mask_clear;
   logic                           status_request;
   logic                           status_clear;
+  logic                           header_stage_clear;
+  logic                           header_read_clear;
+  logic                           barred_stop;
   logic                           status_queued;
   logic                           readback_done;
   logic [MACROS-1:0]              bist_fail;
@@ -126,6 +129,9 @@
     .command_column,
     .command_clear,
     .command_payload,
+    .header_stage_clear,
+    .header_read_clear,
+    .barred_stop,
     .resume(swap_done | readback_done),
     .credit_take,
     .credit_return,
@@ -144,6 +150,9 @@
     .command_column,
     .command_clear,
     .command_payload,
+    .header_stage_clear,
+    .header_read_clear,
+    .barred_stop,
     .write_accept,
     .write_edge,
     .write_bounds,
