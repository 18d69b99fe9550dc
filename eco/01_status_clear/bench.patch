diff -ru a/model/spf_model.sv b/model/spf_model.sv
--- a/model/spf_model.sv
+++ b/model/spf_model.sv
@@ -342,6 +342,13 @@
         OP_READ_STATUS: begin
           last_stops = 1'b1;
           push_status(1'b0);
+
+          // No beat is accepted until the status beat is queued, so the
+          // counts can restart as the command is taken.
+          if (clear) begin
+            malformed_slots = '0;
+            rejected_commands = '0;
+          end
         end
         default: count_rejected();
       endcase
diff -ru a/tb/spf_tb.sv b/tb/spf_tb.sv
--- a/tb/spf_tb.sv
+++ b/tb/spf_tb.sv
@@ -111,6 +111,13 @@
 
   bit staging_ok;
 
+  // error counts of the delivered status beats, oldest first
+  typedef struct {
+    int unsigned malformed;
+    int unsigned rejected;
+  } error_counts_t;
+  error_counts_t status_counts[$];
+
   // figures
   int worst_latency;
   int latency_beats;
@@ -218,6 +225,8 @@
       end
       fail("m_axis beat differs from the model");
     end
+    if (expect_beat.takes_bist_cycles)
+      status_counts.push_back('{seen[STATUS_MALFORMED_LSB +: 16], seen[STATUS_REJECTED_LSB +: 16]});
 
     // latency of match beats
     if (expect_beat.is_match && record.low_stamp == ready_low_edges) begin
@@ -627,6 +636,25 @@
 
   `include "spf_tb_tests.svh"
 
+  task automatic run_test(string name);
+    if (name != test_name) $display("[edge %0d] spf_tb: test %s", edge_number, name);
+    case (name)
+      "workload": test_workload();
+      "swap": test_swap();
+      "bist": test_bist();
+      "bist_fault": test_bist_fault();
+      "readback": test_readback();
+      "after_stop": test_after_stop();
+      "backpressure": test_backpressure();
+      "malformed": test_malformed();
+      "reset_traffic": test_reset_traffic();
+      "reset_min": test_reset_min();
+      "random": test_random();
+      "status_clear": test_status_clear();
+      default: fail({"unknown run ", name});
+    endcase
+  endtask
+
   // run selection
   initial begin
     edge_number = 0;
@@ -697,20 +725,19 @@
     // settle a random start state before the first reset
     repeat (3) @(negedge clk);
 
-    case (test_name)
-      "workload": test_workload();
-      "swap": test_swap();
-      "bist": test_bist();
-      "bist_fault": test_bist_fault();
-      "readback": test_readback();
-      "after_stop": test_after_stop();
-      "backpressure": test_backpressure();
-      "malformed": test_malformed();
-      "reset_traffic": test_reset_traffic();
-      "reset_min": test_reset_min();
-      "random": test_random();
-      default: fail({"unknown run ", test_name});
-    endcase
+    // run the tests that +test lists, separated by commas
+    begin
+      int start;
+      start = 0;
+      while (start <= test_name.len()) begin
+        int stop;
+        stop = start;
+        while (stop < test_name.len() && test_name[stop] != ",") stop++;
+        if (start > 0) drain();
+        run_test(test_name.substr(start, stop - 1));
+        start = stop + 1;
+      end
+    end
     finish_run();
   end
 
diff -ru a/tb/spf_tb_tests.svh b/tb/spf_tb_tests.svh
--- a/tb/spf_tb_tests.svh
+++ b/tb/spf_tb_tests.svh
@@ -693,3 +693,156 @@
     read_counters(1'b1);
     read_status();
   endtask
+
+  // status reads that clear the error counts
+  int unsigned driven_malformed;
+  int unsigned driven_rejected;
+  error_counts_t expected_counts[$];
+
+  function automatic int unsigned saturated(int unsigned count);
+    return (count > 32'hffff) ? 32'hffff : count;
+  endfunction
+
+  task automatic send_error_tuple(in_beat_t beat);
+    for (int k = 0; k < SLOTS; k++) begin
+      if (!(beat.keep[16*k +: 16] inside {16'h0000, 16'hffff})) driven_malformed++;
+    end
+    send(beat);
+  endtask
+
+  // tuple beat with every slot malformed
+  task automatic send_malformed_beat();
+    in_beat_t beat;
+    beat = next_tuple(0, 0);
+    for (int k = 0; k < SLOTS; k++) beat.keep[16*k +: 16] = malformed_keep();
+    send_error_tuple(beat);
+  endtask
+
+  task automatic send_error_command();
+    int unused[$];
+    send_rejected(unused);
+    driven_rejected++;
+  endtask
+
+  // tuples with malformed slots and rejected commands mixed
+  task automatic send_errors(int beats, int command_percent = 30);
+    repeat (beats) begin
+      if ($urandom_range(0, 99) < command_percent) send_error_command();
+      else send_error_tuple(next_tuple(40, 50));
+    end
+  endtask
+
+  // Send a status read or BIST and note the counts that its beat must
+  // carry, counted from the stimulus alone.
+  task automatic status_command(bit [7:0] opcode, bit clear, string label);
+    expected_counts.push_back('{saturated(driven_malformed), saturated(driven_rejected)});
+    $display("[edge %0d] %s, clear %0d: expecting %0d malformed slots and %0d rejected commands", edge_number,
+             label, clear, saturated(driven_malformed), saturated(driven_rejected));
+    send_command(opcode, clear);
+    if (opcode == OP_READ_STATUS && clear) begin
+      driven_malformed = 0;
+      driven_rejected = 0;
+    end
+  endtask
+
+  // first beat after a stopping command, checked for the first ready edge
+  task automatic check_first_ready(string label);
+    if (edge_number != last_stop_release)
+      fail($sformatf("%s accepted at edge %0d, s_axis_tready rose at edge %0d", label, edge_number, last_stop_release));
+  endtask
+
+  // compare the delivered status beats with the stimulus counts
+  task automatic check_status_counts();
+    drain();
+    if (status_counts.size() != expected_counts.size())
+      fail($sformatf("%0d status beats delivered, %0d expected", status_counts.size(), expected_counts.size()));
+    while (expected_counts.size() > 0) begin
+      error_counts_t seen;
+      error_counts_t expected;
+      seen = status_counts.pop_front();
+      expected = expected_counts.pop_front();
+      $display("[edge %0d] status beat: %0d malformed slots, %0d rejected commands", edge_number, seen.malformed, seen.rejected);
+      if (seen.malformed != expected.malformed || seen.rejected != expected.rejected)
+        fail($sformatf("status beat reports %0d malformed slots and %0d rejected commands, %0d and %0d driven",
+                       seen.malformed, seen.rejected, expected.malformed, expected.rejected));
+    end
+  endtask
+
+  task automatic test_status_clear();
+    int saturate;
+    if (!$value$plusargs("saturate=%d", saturate)) saturate = 1;
+    reset_and_wait();
+    status_counts.delete();
+    expected_counts.delete();
+    driven_malformed = 0;
+    driven_rejected = 0;
+    load_set(random_mask());
+    swap();
+    send_tuples(20);
+
+    // clearing read in mid-traffic, its beat held back by an m_axis stall
+    ready_percent = 60;
+    send_errors(150);
+    ready_percent = 100;
+    if (driven_malformed == 0 || driven_rejected == 0) fail("no malformed slot or rejected command before the clearing read");
+    send_error_command();
+    send_malformed_beat();
+    ready_pattern(1'b1, 2);
+    ready_pattern(1'b0, 30);
+    status_command(OP_READ_STATUS, 1'b1, "status read in mid-traffic");
+    send_malformed_beat();
+    check_first_ready("malformed beat after the clearing read");
+    send_error_command();
+    send_errors(100);
+    status_command(OP_READ_STATUS, 1'b0, "status read after the clearing read");
+    check_status_counts();
+
+    // reads with clear at 0 leave the counts running
+    send_errors(80);
+    status_command(OP_READ_STATUS, 1'b0, "status read");
+    send_errors(40);
+    status_command(OP_READ_STATUS, 1'b0, "status read again");
+
+    // clearing reads back to back, then a rejected command at the first ready edge
+    send_error_command();
+    status_command(OP_READ_STATUS, 1'b1, "status read");
+    status_command(OP_READ_STATUS, 1'b1, "status read with no errors since");
+    send_error_command();
+    check_first_ready("rejected command after the clearing read");
+    send_errors(30);
+    status_command(OP_READ_STATUS, 1'b0, "status read after the clearing reads");
+    check_status_counts();
+
+    // counter reads leave the error counts
+    send_errors(60);
+    read_counters(1'b1);
+    send_errors(20);
+    read_counters(1'b0);
+    status_command(OP_READ_STATUS, 1'b0, "status read after counter reads");
+
+    // BIST ignores clear
+    send_errors(60);
+    status_command(OP_BIST, 1'b1, "BIST");
+    send_errors(40);
+    status_command(OP_READ_STATUS, 1'b0, "status read after BIST");
+    check_status_counts();
+    load_set(random_mask());
+    swap();
+    send_tuples(20);
+
+    // clearing read with both counts saturated
+    if (saturate != 0) begin
+      $display("[edge %0d] saturating malformed_slots and rejected_commands", edge_number);
+      for (int i = 0; i < 16400; i++) send_malformed_beat();
+      for (int i = 0; i < 65540; i++) send_error_command();
+      status_command(OP_READ_STATUS, 1'b0, "status read at saturation");
+      send_errors(20);
+      status_command(OP_READ_STATUS, 1'b1, "status read at saturation");
+      send_malformed_beat();
+      check_first_ready("malformed beat after the clearing read at saturation");
+      send_errors(30);
+      status_command(OP_READ_STATUS, 1'b0, "status read after the clear at saturation");
+      check_status_counts();
+    end
+    show_counts("status_clear");
+  endtask
