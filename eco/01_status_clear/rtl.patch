diff -ru a/rtl/spf_cmd_decode.sv b/rtl/spf_cmd_decode.sv
--- a/rtl/spf_cmd_decode.sv
+++ b/rtl/spf_cmd_decode.sv
@@ -22,6 +22,7 @@
   output logic                  read_counters,
   output logic                  read_clear,
   output logic                  read_status,
+  input  logic                  status_clear,
   output logic [15:0]           rejected_commands
 );
 
@@ -94,15 +95,20 @@
       swap_start <= swap;
       bist_start <= bist;
       read_counters <= counters;
-      read_clear <= counters & command_clear;
+      read_clear <= (counters | status) & command_clear;
       read_status <= status;
     end
   end
 
   // Count rejected commands
+  // A status read with clear starts the count again from the edge that
+  // pushes its status beat. The ingress holds the stream from the read's
+  // acceptance until that beat has left, so no command falls on that edge.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rejected_commands <= '0;
+    end else if (status_clear) begin
+      rejected_commands <= '0;
     end else if (rejected && rejected_commands != 16'hffff) begin
       rejected_commands <= rejected_commands + 16'd1;
     end
diff -ru a/rtl/spf_collector.sv b/rtl/spf_collector.sv
--- a/rtl/spf_collector.sv
+++ b/rtl/spf_collector.sv
@@ -24,6 +24,7 @@
   input  logic                         read_status,
   input  logic                         status_request,
   output logic                         status_queued,
+  output logic                         status_clear,
   output logic                         readback_done,
   input  logic                         credit_free,
   output logic                         credit_take,
@@ -205,7 +206,7 @@
       end else if (read_status || status_request) begin
         readback_busy <= 1'b1;
         readback_status <= 1'b1;
-        readback_clear <= 1'b0;
+        readback_clear <= read_clear;
         readback_beat <= '0;
       end else if (readback_push) begin
         readback_busy <= ~readback_last;
@@ -217,6 +218,11 @@
   assign credit_take = readback_push;
   assign status_queued = readback_push & readback_status;
 
+  // Clear the error counters with a status read's beat
+  // The beat carries the counts before this edge, and the counters restart
+  // from 0 at it. A status beat that a BIST run requests never clears.
+  assign status_clear = readback_push & readback_status & readback_clear;
+
   // Assemble readback words
   always_comb begin
     counter_word = '0;
diff -ru a/rtl/spf_ingress.sv b/rtl/spf_ingress.sv
--- a/rtl/spf_ingress.sv
+++ b/rtl/spf_ingress.sv
@@ -28,6 +28,7 @@
   input  logic                        credit_take,
   input  logic                        credit_return,
   output logic                        credit_free,
+  input  logic                        status_clear,
   output logic [15:0]                 malformed_slots
 );
 
@@ -171,9 +172,13 @@
   assign malformed_beat = 3'(malformed_q[0]) + 3'(malformed_q[1]) + 3'(malformed_q[2]) + 3'(malformed_q[3]);
   assign malformed_sum = {1'b0, malformed_slots} + 17'(malformed_beat);
 
+  // A status read with clear starts the count again from the edge that
+  // pushes its status beat, when no tuple is in flight.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       malformed_slots <= '0;
+    end else if (status_clear) begin
+      malformed_slots <= '0;
     end else if (malformed_sum[16]) begin
       malformed_slots <= '1;
     end else begin
diff -ru a/rtl/spf_top.sv b/rtl/spf_top.sv
--- a/rtl/spf_top.sv
+++ b/rtl/spf_top.sv
@@ -87,6 +87,7 @@
   logic [TOP_MACROS-1:0]          staging_bist_fail;
   logic                           mask_clear;
   logic                           status_request;
+  logic                           status_clear;
   logic                           status_queued;
   logic                           readback_done;
   logic [MACROS-1:0]              bist_fail;
@@ -129,6 +130,7 @@
     .credit_take,
     .credit_return,
     .credit_free,
+    .status_clear,
     .malformed_slots
   );
 
@@ -153,6 +155,7 @@
     .read_counters,
     .read_clear,
     .read_status,
+    .status_clear,
     .rejected_commands
   );
 
@@ -334,6 +337,7 @@
     .read_status,
     .status_request,
     .status_queued,
+    .status_clear,
     .readback_done,
     .credit_free,
     .credit_take,
