diff -ru a/model/spf_model.sv b/model/spf_model.sv
--- a/model/spf_model.sv
+++ b/model/spf_model.sv
@@ -73,6 +73,8 @@
     // outcome of the last beat
     bit last_rejected;
     bit last_stops;
+    bit last_barred;
+    bit last_barred_stop;
     int unsigned unknown_reads;
     int unsigned tuples_seen;
     int unsigned matches_seen;
@@ -275,11 +277,26 @@
       bit [2:0] column;
       bit clear;
       bit [255:0] payload;
+      bit [31:19] header;
       opcode = beat.data[7:0];
       index = beat.data[15:8];
       column = beat.data[18:16];
       clear = beat.data[24];
       payload = beat.data[511:256];
+
+      // Bar header bits that the opcode does not allow (release 1.5). Such a
+      // command is counted once, even where its opcode or fields are rejected
+      // as well. A barred stopping command still holds the ingress for two
+      // cycles, which the testbench times.
+      header = beat.data[31:19];
+      if (opcode inside {OP_READ_COUNTERS, OP_READ_STATUS}) header[24] = 1'b0;
+      if (header != '0) begin
+        last_barred = 1'b1;
+        last_barred_stop = opcode inside {OP_SWAP, OP_BIST, OP_READ_COUNTERS, OP_READ_STATUS};
+        count_rejected();
+        return;
+      end
+
       case (opcode)
         OP_STAGE_ACCEPT: begin
           if (column >= COLUMNS) begin
@@ -358,6 +375,8 @@
     function void accept_beat(in_beat_t beat);
       last_rejected = 1'b0;
       last_stops = 1'b0;
+      last_barred = 1'b0;
+      last_barred_stop = 1'b0;
       if (beat.user) command_beat(beat);
       else tuple_beat(beat);
     endfunction
diff -ru a/tb/spf_stimulus.sv b/tb/spf_stimulus.sv
--- a/tb/spf_stimulus.sv
+++ b/tb/spf_stimulus.sv
@@ -16,10 +16,13 @@
   endfunction
 
   // command beat with random ignored fields
+  // Keep header bits 31 to 19 at 0 but for clear, because from release 1.4
+  // a command with any other of them set is rejected.
   function automatic in_beat_t command(bit [7:0] opcode, bit [7:0] index = 8'd0, bit [2:0] column = 3'd0,
                                        bit clear = 1'b0, bit [255:0] payload = '0);
     in_beat_t beat;
     beat.data = random_data();
+    beat.data[31:19] = '0;
     beat.data[7:0] = opcode;
     beat.data[15:8] = index;
     beat.data[18:16] = column;
@@ -31,6 +34,58 @@
     return beat;
   endfunction
 
+  // the eight defined opcodes, then opcodes that are rejected
+  function automatic bit [7:0] opcode_by_number(int number);
+    case (number)
+      0: return OP_STAGE_ACCEPT;
+      1: return OP_STAGE_EDGE;
+      2: return OP_STAGE_BOUNDS;
+      3: return OP_STAGE_MASK;
+      4: return OP_SWAP;
+      5: return OP_BIST;
+      6: return OP_READ_COUNTERS;
+      7: return OP_READ_STATUS;
+      default: begin
+        case ((number - 8) % 7)
+          0: return 8'h00;
+          1: return 8'h05;
+          2: return 8'h11;
+          3: return 8'h50;
+          4: return 8'h70;
+          5: return 8'hb0;
+          default: return 8'hc0;
+        endcase
+      end
+    endcase
+  endfunction
+
+  // header bits that an opcode does not allow
+  function automatic bit [31:19] disallowed_header(bit [7:0] opcode);
+    bit [31:19] bits;
+    bits = '1;
+    if (opcode inside {OP_READ_COUNTERS, OP_READ_STATUS}) bits[24] = 1'b0;
+    return bits;
+  endfunction
+
+  // command beat with the given header bits, clear included
+  function automatic in_beat_t header_command(bit [7:0] opcode, bit [31:19] header, bit [7:0] index = 8'd0,
+                                              bit [2:0] column = 3'd0, bit [255:0] payload = '0);
+    in_beat_t beat;
+    beat = command(opcode, index, column, header[24], payload);
+    beat.data[31:19] = header;
+    return beat;
+  endfunction
+
+  // random header pattern that the opcode rejects, mostly a single bit
+  function automatic bit [31:19] random_bad_header(bit [7:0] opcode);
+    bit [31:19] bits;
+    do begin
+      if ($urandom_range(0, 2) == 0) bits = 13'($urandom());
+      else bits = 13'(1) << $urandom_range(0, 12);
+    end while ((bits & disallowed_header(opcode)) == '0);
+    return bits;
+  endfunction
+
   // tuple beat from four slots
   function automatic in_beat_t tuple_beat(bit [TUPLE_BITS-1:0] tuples[SLOTS], bit [SLOTS-1:0] present, bit last);
     in_beat_t beat;
diff -ru a/tb/spf_tb.sv b/tb/spf_tb.sv
--- a/tb/spf_tb.sv
+++ b/tb/spf_tb.sv
@@ -109,6 +109,13 @@
   bit [15:0] seen_bist_cycles;
   longint unsigned stage_write_edges[$];
 
+  // barred stopping commands
+  bit barred_pending;
+  bit [7:0] barred_opcode;
+  longint unsigned barred_edge;
+  longint unsigned last_barred_release;
+  int barred_stalls;
+
   bit staging_ok;
 
   // error counts of the delivered status beats, oldest first
@@ -273,6 +280,11 @@
 
     // commands
     commands_accepted++;
+    if (model.last_barred_stop) begin
+      barred_pending = 1'b1;
+      barred_opcode = beat.data[7:0];
+      barred_edge = edge_number;
+    end
     if (!model.last_rejected && beat.data[7:0] inside {OP_STAGE_ACCEPT, OP_STAGE_EDGE, OP_STAGE_BOUNDS}) begin
       stage_write_edges.push_back(edge_number);
       if (stage_write_edges.size() > 64) void'(stage_write_edges.pop_front());
@@ -337,6 +349,7 @@
     timing.delete();
     stage_write_edges.delete();
     stop_pending = 1'b0;
+    barred_pending = 1'b0;
     seen_bist_cycles = '0;
     hold_pending = 1'b0;
     handshake_last_edge = 1'b0;
@@ -348,6 +361,7 @@
   task automatic monitor_edge();
     bit s_fire;
     bit m_fire;
+    bit barred_hold;
     longint unsigned since;
     edge_number++;
     if (edge_number > watchdog_edges) fail("watchdog: run did not finish");
@@ -419,8 +433,25 @@
       end
     end
 
+    // barred stopping command at edge H: ready low at H+1 and H+2, then free
+    // again at H+3 but for the credit rule
+    barred_hold = 1'b0;
+    if (barred_pending) begin
+      if (edge_number <= barred_edge + 2) begin
+        barred_hold = 1'b1;
+        if (s_axis_tready !== 1'b0)
+          fail($sformatf("s_axis_tready high at edge H+%0d after barred command %h", edge_number - barred_edge, barred_opcode));
+      end else begin
+        barred_pending = 1'b0;
+        barred_stalls++;
+        if (s_axis_tready === 1'b1) last_barred_release = edge_number;
+        else if (model.expected.size() + int'(handshake_last_edge) < CREDITS)
+          fail($sformatf("s_axis_tready low at edge H+3 after barred command %h with credits free", barred_opcode));
+      end
+    end
+
     // credit rule: a beat handshaked at edge h frees its credit for edge h+2
-    if (since >= READY_EDGE && !stop_pending && s_axis_tready !== 1'b1) begin
+    if (since >= READY_EDGE && !stop_pending && !barred_hold && s_axis_tready !== 1'b1) begin
       int held;
       held = model.expected.size() + int'(handshake_last_edge);
       if (held < CREDITS) fail($sformatf("s_axis_tready low with %0d credits held", held));
@@ -553,7 +584,7 @@
     ready_script.delete();
     ready_percent = 100;
     waited = 0;
-    while (model.expected.size() > 0 || stop_pending) begin
+    while (model.expected.size() > 0 || stop_pending || barred_pending) begin
       @(negedge clk);
       waited++;
       if (waited > 40000) fail($sformatf("%0d expected beats not delivered", model.expected.size()));
@@ -608,6 +639,7 @@
              edge_number, label, tuple_beats_accepted, model.tuples_seen, model.matches_seen, beats_delivered);
     $display("[edge %0d] %s: %0d commands, %0d readback beats, %0d swaps, %0d BIST runs, %0d resets",
              edge_number, label, commands_accepted, readback_beats_delivered, swaps_done, bists_done, resets_seen);
+    if (barred_stalls > 0) $display("[edge %0d] %s: %0d barred stopping commands timed", edge_number, label, barred_stalls);
   endfunction
 
   // figures and verdict
@@ -651,6 +683,16 @@
       "reset_min": test_reset_min();
       "random": test_random();
       "status_clear": test_status_clear();
+      "header_bits": test_header_bits();
+      "header_clear": test_header_clear();
+      "header_flow": test_header_flow();
+      "header_back_to_back": test_header_back_to_back();
+      "header_after_reset": test_header_after_reset();
+      "header_saturation": test_header_saturation();
+      "header_status_read": test_header_status_read();
+      "header_stop_barred": test_header_stop_barred();
+      "header_stall": test_header_stall();
+      "header_stage_barred": test_header_stage_barred();
       default: fail({"unknown run ", name});
     endcase
   endtask
@@ -673,6 +715,11 @@
     hold_last = 1'b0;
     stop_pending = 1'b0;
     stop_opcode = 8'h00;
+    barred_pending = 1'b0;
+    barred_opcode = 8'h00;
+    barred_edge = 0;
+    last_barred_release = 0;
+    barred_stalls = 0;
     stop_edge = 0;
     stop_low = 0;
     stop_clean = 1'b0;
diff -ru a/tb/spf_tb_tests.svh b/tb/spf_tb_tests.svh
--- a/tb/spf_tb_tests.svh
+++ b/tb/spf_tb_tests.svh
@@ -433,7 +433,7 @@
     bit [7:0] index;
     payload = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
     index = 8'($urandom());
-    case ($urandom_range(0, 3))
+    case ($urandom_range(0, 4))
       0: begin
         do opcode = 8'($urandom()); while (opcode inside {OP_STAGE_ACCEPT, OP_STAGE_EDGE, OP_STAGE_BOUNDS, OP_STAGE_MASK,
                                                            OP_SWAP, OP_BIST, OP_READ_COUNTERS, OP_READ_STATUS});
@@ -449,9 +449,15 @@
         send(command(OP_STAGE_EDGE, index, 3'($urandom_range(6, 7)), 1'b0, payload));
         rows.push_back(index);
       end
-      default: begin
+      3: begin
         send(command(OP_STAGE_BOUNDS, 8'($urandom_range(QUERIES, 255)), 3'($urandom()), 1'b0, payload));
       end
+      default: begin
+        opcode = opcode_by_number($urandom_range(0, 14));
+        index = (opcode == OP_STAGE_BOUNDS) ? 8'($urandom_range(0, QUERIES - 1)) : queries.random_row();
+        send(header_command(opcode, random_bad_header(opcode), index, 3'($urandom_range(0, 5)), payload));
+        if (opcode inside {OP_STAGE_ACCEPT, OP_STAGE_EDGE}) rows.push_back(int'(index));
+      end
     endcase
   endtask
 
@@ -751,6 +757,12 @@
       fail($sformatf("%s accepted at edge %0d, s_axis_tready rose at edge %0d", label, edge_number, last_stop_release));
   endtask
 
+  // first beat after a barred stopping command, at edge H+3
+  task automatic check_barred_release(string label);
+    if (edge_number != last_barred_release || last_barred_release != barred_edge + 3)
+      fail($sformatf("%s accepted at edge %0d, the barred command at edge %0d", label, edge_number, barred_edge));
+  endtask
+
   // compare the delivered status beats with the stimulus counts
   task automatic check_status_counts();
     drain();
@@ -820,9 +832,11 @@
     read_counters(1'b0);
     status_command(OP_READ_STATUS, 1'b0, "status read after counter reads");
 
-    // BIST ignores clear
+    // BIST leaves the counts, and rejects clear from release 1.4
     send_errors(60);
-    status_command(OP_BIST, 1'b1, "BIST");
+    send_command(OP_BIST, 1'b1);
+    driven_rejected++;
+    status_command(OP_BIST, 1'b0, "BIST");
     send_errors(40);
     status_command(OP_READ_STATUS, 1'b0, "status read after BIST");
     check_status_counts();
@@ -846,3 +860,772 @@
     end
     show_counts("status_clear");
   endtask
+
+  // Header bits of command beats
+  localparam int PROBE_ROWS = 8;
+  localparam bit [BUCKET_BITS-1:0] CLOSED_ROW = BUCKET_BITS'(PROBE_ROWS - 1);
+
+  function automatic bit [31:19] header_bit(int number);
+    return 13'(1) << (number - 19);
+  endfunction
+
+  // bounds that no offset meets, lo 0xfff and hi 0 in every column
+  function automatic bit [255:0] impossible_bounds();
+    bit [255:0] payload;
+    payload = '0;
+    for (int c = 0; c < COLUMNS; c++) payload[24*c +: 12] = 12'hfff;
+    return payload;
+  endfunction
+
+  // Stage the probe set. In every column, rows 0 to 6 pass every query
+  // through both edge flags with bounds over the whole bucket, and row 7
+  // passes none.
+  task automatic stage_probe_set(bit [QUERIES-1:0] mask_value);
+    bit [255:0] payload;
+    $display("[edge %0d] staging the probe set, mask %h", edge_number, mask_value);
+    previous_queries = null;
+    for (int c = 0; c < COLUMNS; c++) begin
+      for (int r = 0; r < PROBE_ROWS; r++) begin
+        send(command(OP_STAGE_ACCEPT, 8'(r), 3'(c), 1'b0, '0));
+        payload = '0;
+        if (r != int'(CLOSED_ROW)) payload[EDGE_BITS-1:0] = '1;
+        send(command(OP_STAGE_EDGE, 8'(r), 3'(c), 1'b0, payload));
+      end
+    end
+    payload = '0;
+    for (int c = 0; c < COLUMNS; c++) payload[24*c+12 +: 12] = 12'hfff;
+    for (int q = 0; q < QUERIES; q++) send(command(OP_STAGE_BOUNDS, 8'(q), 3'($urandom()), 1'b0, payload));
+    send(command(OP_STAGE_MASK, 8'($urandom()), 3'($urandom()), 1'b0, 256'(mask_value)));
+    staging_ok = 1'b1;
+  endtask
+
+  // Send three probe beats. In the first two, slots 0 to 2 each put one
+  // column on the closed row (columns 0 to 5 in turn), and every other code
+  // is on an open row. Check the model's match bits against those that the
+  // probe set gives, so that a model that obeyed a barred command fails too.
+  task automatic send_probes(bit [QUERIES-1:0] open_match, bit [QUERIES-1:0] closed_match, string label);
+    for (int b = 0; b < 3; b++) begin
+      bit [TUPLE_BITS-1:0] tuples[SLOTS];
+      out_beat_t predicted;
+      for (int k = 0; k < SLOTS; k++) begin
+        for (int c = 0; c < COLUMNS; c++) begin
+          bit [BUCKET_BITS-1:0] row;
+          row = (b < 2 && k < 3 && c == 3 * b + k) ? CLOSED_ROW : BUCKET_BITS'($urandom_range(0, PROBE_ROWS - 2));
+          tuples[k][CODE_BITS*c +: CODE_BITS] = {row, 12'($urandom())};
+        end
+      end
+      send(tuple_beat(tuples, 4'hf, b == 2));
+      predicted = model.expected[$];
+      for (int k = 0; k < SLOTS; k++) begin
+        bit [QUERIES-1:0] intended;
+        intended = (b < 2 && k < 3) ? closed_match : open_match;
+        if (predicted.data[SLOT_OUT_BITS*k +: QUERIES] != intended)
+          fail($sformatf("%s: probe beat %0d slot %0d predicted %h, the probe set gives %h", label, b, k,
+                         predicted.data[SLOT_OUT_BITS*k +: QUERIES], intended));
+      end
+    end
+    $display("[edge %0d] probes %s: open rows %h, closed row %h", edge_number, label, open_match, closed_match);
+  endtask
+
+  task automatic start_counts();
+    status_counts.delete();
+    expected_counts.delete();
+    driven_malformed = 0;
+    driven_rejected = 0;
+  endtask
+
+  // send a command that its header bits bar
+  task automatic send_barred(bit [7:0] opcode, bit [31:19] header, bit [7:0] index = 8'($urandom()),
+                             bit [2:0] column = 3'($urandom()), bit [255:0] payload = '0);
+    send(header_command(opcode, header, index, column, payload));
+    if (!model.last_barred)
+      fail($sformatf("model obeys command %h with header bits %b", opcode, header));
+    driven_rejected++;
+  endtask
+
+  // Send staging commands that would change the probe set if they were
+  // obeyed: the closed row opened, the bounds made impossible, the mask cleared.
+  task automatic send_probe_breakers(bit [31:19] header, int number);
+    send_barred(OP_STAGE_ACCEPT, header, CLOSED_ROW, 3'(number % COLUMNS), '1);
+    send_barred(OP_STAGE_EDGE, header, CLOSED_ROW, 3'((number + 3) % COLUMNS), '1);
+    send_barred(OP_STAGE_BOUNDS, header, 8'(number % QUERIES), 3'($urandom()), impossible_bounds());
+    send_barred(OP_STAGE_MASK, header, 8'($urandom()), 3'($urandom()), '0);
+  endtask
+
+  // open the closed row in staging
+  task automatic stage_probe_change(bit [QUERIES-1:0] mask_value);
+    for (int c = 0; c < COLUMNS; c++) send(command(OP_STAGE_ACCEPT, CLOSED_ROW, 3'(c), 1'b0, '1));
+    send(command(OP_STAGE_MASK, 8'($urandom()), 3'($urandom()), 1'b0, 256'(mask_value)));
+  endtask
+
+  // each header bit alone on every opcode
+  task automatic test_header_bits();
+    bit [QUERIES-1:0] second_mask;
+    reset_and_wait();
+    start_counts();
+    stage_probe_set('1);
+    swap();
+    send_probes('1, '0, "after the first swap");
+
+    // send staging commands and rejected opcodes
+    for (int number = 19; number <= 31; number++) begin
+      bit [7:0] other;
+      other = opcode_by_number(8 + number);
+      $display("[edge %0d] header bit %0d on the staging commands and opcode %h", edge_number, number, other);
+      send_probe_breakers(header_bit(number), number);
+      send_barred(other, header_bit(number));
+    end
+    status_command(OP_READ_STATUS, 1'b0, "status read after staging commands with header bits");
+    send_probes('1, '0, "after staging commands with header bits");
+    swap();
+    send_probes('1, '0, "after the swap of the unchanged staging set");
+
+    // send stopping commands over a second staged set
+    second_mask = {QUERIES/2{2'b01}};
+    stage_probe_change(second_mask);
+    for (int number = 19; number <= 31; number++) begin
+      $display("[edge %0d] header bit %0d on the stopping commands", edge_number, number);
+      send_barred(OP_SWAP, header_bit(number));
+      send_barred(OP_BIST, header_bit(number));
+      if (number == 24) begin
+        read_counters(1'b1);
+        read_counters(1'b0);
+        status_command(OP_READ_STATUS, 1'b1, "status read with clear");
+      end else begin
+        send_barred(OP_READ_COUNTERS, header_bit(number));
+        send_barred(OP_READ_STATUS, header_bit(number));
+      end
+      send_probes('1, '0, $sformatf("after header bit %0d", number));
+    end
+    status_command(OP_READ_STATUS, 1'b0, "status read after stopping commands with header bits");
+
+    // count double rejections once
+    send_barred(OP_STAGE_ACCEPT, header_bit(21), CLOSED_ROW, 3'd6, '1);
+    send_barred(OP_STAGE_EDGE, header_bit(30), CLOSED_ROW, 3'd7, '1);
+    send_barred(OP_STAGE_BOUNDS, header_bit(19), 8'(QUERIES), 3'd0, impossible_bounds());
+    send_barred(OP_READ_STATUS, header_bit(24) | header_bit(25));
+    send_barred(OP_READ_COUNTERS, header_bit(24) | header_bit(23));
+    status_command(OP_READ_STATUS, 1'b0, "status read after commands rejected on two counts");
+
+    swap();
+    send_probes(second_mask, second_mask, "after the swap of the second set");
+    read_counters(1'b0);
+    check_status_counts();
+    show_counts("header_bits");
+  endtask
+
+  // clear on every opcode
+  task automatic test_header_clear();
+    bit [QUERIES-1:0] second_mask;
+    reset_and_wait();
+    start_counts();
+    stage_probe_set('1);
+    swap();
+
+    // clear on the reads
+    send_probes('1, '0, "before the counter read with clear");
+    read_counters(1'b1);
+    read_counters(1'b0);
+    send_probes('1, '0, "after the counter read with clear");
+    read_counters(1'b1);
+    send_errors(40, 30);
+    status_command(OP_READ_STATUS, 1'b1, "status read with clear");
+    send_errors(20, 30);
+    status_command(OP_READ_STATUS, 1'b0, "status read after the clear");
+    check_status_counts();
+
+    // clear on every other opcode
+    $display("[edge %0d] clear on the staging commands and rejected opcodes", edge_number);
+    send_probe_breakers(header_bit(24), 0);
+    for (int number = 8; number < 15; number++) send_barred(opcode_by_number(number), header_bit(24));
+    status_command(OP_READ_STATUS, 1'b0, "status read after staging commands with clear");
+    swap();
+    send_probes('1, '0, "after the swap of the unchanged staging set");
+    second_mask = {QUERIES/4{4'b0110}};
+    stage_probe_change(second_mask);
+    $display("[edge %0d] clear on SWAP and BIST", edge_number);
+    send_barred(OP_SWAP, header_bit(24));
+    send_probes('1, '0, "after SWAP with clear");
+    send_barred(OP_BIST, header_bit(24));
+    send_probes('1, '0, "after BIST with clear");
+
+    // add another header bit to clear
+    for (int number = 19; number <= 31; number++) begin
+      if (number == 24) continue;
+      send_barred(OP_READ_COUNTERS, header_bit(24) | header_bit(number));
+      send_barred(OP_READ_STATUS, header_bit(24) | header_bit(number));
+    end
+    read_counters(1'b0);
+    status_command(OP_READ_STATUS, 1'b0, "status read after clear on other commands");
+    swap();
+    send_probes(second_mask, second_mask, "after the swap of the second set");
+    check_status_counts();
+    show_counts("header_clear");
+  endtask
+
+  // edges from the last accepted beat to the next one that can be accepted
+  function automatic int ready_gap();
+    return model.last_barred_stop ? 3 : 1;
+  endfunction
+
+  // Send beats that must each be accepted at the first edge that the one
+  // before allows. Keep m_axis_tready high, so that only the ingress can
+  // break the run.
+  task automatic send_unbroken(ref in_beat_t beats[$], input string label);
+    longint unsigned first;
+    longint unsigned due;
+    int stalls;
+    first = 0;
+    due = 0;
+    stalls = 0;
+    foreach (beats[i]) begin
+      send(beats[i]);
+      if (i == 0) first = edge_number;
+      else if (edge_number != due)
+        fail($sformatf("%s: beat %0d accepted at edge %0d, edge %0d expected", label, i, edge_number, due));
+      if (beats[i].user && !model.last_rejected) fail($sformatf("%s: command %h obeyed", label, beats[i].data[7:0]));
+      if (beats[i].user) driven_rejected++;
+      if (model.last_barred_stop) stalls++;
+      due = edge_number + longint'(ready_gap());
+    end
+    $display("[edge %0d] %s: %0d beats from edge %0d, %0d two-cycle stalls", edge_number, label, beats.size(), first, stalls);
+  endtask
+
+  // stopping commands with header bits in a tuple stream
+  task automatic test_header_flow();
+    in_beat_t writes[$];
+    in_beat_t beats[$];
+    reset_and_wait();
+    start_counts();
+    load_set(random_mask());
+    swap();
+    send_tuples(20);
+
+    // stage a second set
+    previous_queries = queries;
+    queries = new();
+    queries.draw(random_mask(), load_rows);
+    queries.stage_commands(writes);
+    $display("[edge %0d] staging a second set of %0d writes", edge_number, writes.size());
+    send_all(writes);
+    drain();
+
+    // mix barred stopping commands into tuples
+    for (int i = 0; i < 60; i++) begin
+      bit [7:0] opcode;
+      opcode = opcode_by_number(4 + i % 4);
+      repeat ($urandom_range(0, 3)) beats.push_back(next_tuple());
+      beats.push_back(header_command(opcode, random_bad_header(opcode), 8'($urandom()), 3'($urandom())));
+    end
+    repeat (4) beats.push_back(next_tuple());
+    send_unbroken(beats, "barred stopping commands between tuples");
+    drain();
+
+    // repeat under m_axis backpressure
+    ready_percent = 60;
+    for (int i = 0; i < 80; i++) begin
+      bit [7:0] opcode;
+      opcode = opcode_by_number(4 + $urandom_range(0, 3));
+      send_tuples($urandom_range(0, 4));
+      send_barred(opcode, random_bad_header(opcode), 8'($urandom()), 3'($urandom()));
+    end
+    send_tuples(20);
+    ready_percent = 100;
+    status_command(OP_READ_STATUS, 1'b0, "status read after the stream");
+    read_counters(1'b1);
+
+    // swap in the second set
+    swap();
+    send_tuples(100);
+    read_counters(1'b0);
+    check_status_counts();
+    show_counts("header_flow");
+  endtask
+
+  // check acceptance at the first edge after the beat before, or at the
+  // third after a barred stopping command
+  task automatic check_next_edge(longint unsigned previous, string label, int gap = 1);
+    if (edge_number != previous + longint'(gap))
+      fail($sformatf("%s accepted at edge %0d, the beat before at edge %0d, %0d edges expected", label, edge_number, previous, gap));
+  endtask
+
+  // Send a valid command with barred ones directly before and after it.
+  // After a stopping command the next beat must go at the first ready edge.
+  task automatic header_around(in_beat_t leading, in_beat_t valid, in_beat_t trailing, string label);
+    longint unsigned previous;
+    bit stops;
+    int gap;
+    send(leading);
+    if (!model.last_rejected) fail({label, ": command before not barred"});
+    driven_rejected++;
+    previous = edge_number;
+    gap = ready_gap();
+    if (valid.data[7:0] inside {OP_READ_STATUS, OP_BIST})
+      expected_counts.push_back('{saturated(driven_malformed), saturated(driven_rejected)});
+    send(valid);
+    if (model.last_rejected) fail({label, ": valid command rejected"});
+    check_next_edge(previous, {label, ": valid command"}, gap);
+    stops = model.last_stops;
+    previous = edge_number;
+    send(trailing);
+    if (!model.last_rejected) fail({label, ": command after not barred"});
+    driven_rejected++;
+    if (stops) check_first_ready({label, ": command after"});
+    else check_next_edge(previous, {label, ": command after"});
+    $display("[edge %0d] %s: accepted at edges %0d, %0d and %0d", edge_number, label, previous - gap, previous, edge_number);
+  endtask
+
+  task automatic test_header_back_to_back();
+    bit [QUERIES-1:0] second_mask;
+    reset_and_wait();
+    start_counts();
+    stage_probe_set('1);
+    swap();
+
+    // pair staging writes on one row
+    header_around(header_command(OP_STAGE_ACCEPT, header_bit(31), CLOSED_ROW, 3'd0, '1),
+                  command(OP_STAGE_ACCEPT, CLOSED_ROW, 3'd1, 1'b0, '0),
+                  header_command(OP_STAGE_ACCEPT, header_bit(19), CLOSED_ROW, 3'd1, '1), "accept row write");
+    header_around(header_command(OP_STAGE_EDGE, header_bit(25), CLOSED_ROW, 3'd2, '1),
+                  command(OP_STAGE_EDGE, CLOSED_ROW, 3'd2, 1'b0, '0),
+                  header_command(OP_STAGE_EDGE, header_bit(23), CLOSED_ROW, 3'd2, '1), "edge row write");
+    header_around(header_command(OP_STAGE_MASK, header_bit(24), 8'd0, 3'd0, '0),
+                  command(OP_STAGE_MASK, 8'd0, 3'd0, 1'b0, '1),
+                  header_command(OP_STAGE_BOUNDS, header_bit(20), 8'd5, 3'd0, impossible_bounds()), "mask write");
+
+    // pair stopping commands
+    header_around(header_command(OP_SWAP, header_bit(22)), command(OP_SWAP),
+                  header_command(OP_SWAP, header_bit(26)), "swap");
+    send_probes('1, '0, "after the swap");
+    header_around(header_command(OP_READ_STATUS, header_bit(27)), command(OP_READ_COUNTERS, 8'd0, 3'd0, 1'b1),
+                  header_command(OP_READ_COUNTERS, header_bit(28)), "counter read with clear");
+    header_around(header_command(OP_READ_COUNTERS, header_bit(29)), command(OP_READ_STATUS),
+                  header_command(OP_READ_STATUS, header_bit(30)), "status read");
+    status_command(OP_READ_STATUS, 1'b0, "status read after the pairs");
+
+    // wrap a staging write
+    second_mask = {QUERIES/8{8'b00111100}};
+    header_around(header_command(OP_SWAP, header_bit(21)), command(OP_STAGE_MASK, 8'd0, 3'd0, 1'b0, 256'(second_mask)),
+                  header_command(OP_BIST, header_bit(24)), "mask write between stopping commands");
+    send_probes('1, '0, "before the second swap");
+    header_around(header_command(OP_BIST, header_bit(31)), command(OP_SWAP),
+                  header_command(OP_READ_STATUS, header_bit(19)), "second swap");
+    send_probes(second_mask, '0, "after the second swap");
+
+    // run BIST once
+    header_around(header_command(OP_SWAP, header_bit(20)), command(OP_BIST),
+                  header_command(OP_READ_COUNTERS, header_bit(22)), "BIST");
+    status_command(OP_READ_STATUS, 1'b0, "status read after BIST");
+    stage_probe_set('1);
+    swap();
+    send_probes('1, '0, "after BIST and a new probe set");
+    check_status_counts();
+    show_counts("header_back_to_back");
+  endtask
+
+  // Offer a beat from the cycle that releases reset, so that it is the
+  // first beat the ingress accepts (edge R+5).
+  int reset_beat_gap;
+
+  task automatic reset_then_send(in_beat_t beat, string label);
+    check_status_counts();
+    drive_idle();
+    apply_reset(RESET_EDGES_MIN);
+    start_counts();
+    send(beat);
+    if (edge_number != reset_high_edge + READY_EDGE)
+      fail($sformatf("%s accepted at edge R+%0d", label, edge_number - reset_high_edge));
+    if (beat.user && model.last_rejected) driven_rejected++;
+    reset_beat_gap = ready_gap();
+    $display("[edge %0d] %s accepted at edge R+%0d, %s", edge_number, label, edge_number - reset_high_edge,
+             model.last_barred ? "barred" : (model.last_rejected ? "rejected" : "obeyed"));
+  endtask
+
+  // send a tuple at the first edge that the beat before allows
+  task automatic tuple_next_edge(string label);
+    longint unsigned previous;
+    int gap;
+    previous = edge_number;
+    gap = ready_gap();
+    send(next_tuple());
+    check_next_edge(previous, label, gap);
+  endtask
+
+  task automatic test_header_after_reset();
+    reset_and_wait();
+    start_counts();
+    stage_probe_set('1);
+    swap();
+    send_probes('1, '0, "before the resets");
+
+    // Reset clears the staging mask, so a swap after a barred mask write
+    // must leave every match bit 0.
+    reset_then_send(header_command(OP_STAGE_MASK, header_bit(31), 8'd0, 3'd0, '1), "mask write with bit 31");
+    status_command(OP_READ_STATUS, 1'b0, "status read right after it");
+    check_next_edge(reset_high_edge + READY_EDGE, "status read", reset_beat_gap);
+    swap();
+    send_probes('0, '0, "after the swap with the staging mask still clear");
+
+    reset_then_send(header_command(OP_SWAP, header_bit(19)), "swap with bit 19");
+    tuple_next_edge("tuple after the swap with bit 19");
+    status_command(OP_READ_STATUS, 1'b0, "status read after the swap with bit 19");
+
+    reset_then_send(header_command(OP_BIST, header_bit(24)), "BIST with clear");
+    tuple_next_edge("tuple after BIST with clear");
+    status_command(OP_READ_STATUS, 1'b0, "status read after BIST with clear");
+
+    reset_then_send(header_command(OP_READ_COUNTERS, header_bit(23)), "counter read with bit 23");
+    tuple_next_edge("tuple after the counter read with bit 23");
+    status_command(OP_READ_STATUS, 1'b0, "status read after the counter read with bit 23");
+
+    reset_then_send(header_command(OP_READ_STATUS, header_bit(28)), "status read with bit 28");
+    status_command(OP_READ_STATUS, 1'b0, "status read right after it");
+    check_next_edge(reset_high_edge + READY_EDGE, "status read", reset_beat_gap);
+
+    reset_then_send(header_command(OP_STAGE_ACCEPT, header_bit(25), CLOSED_ROW, 3'd4, '1), "accept row write with bit 25");
+    status_command(OP_READ_STATUS, 1'b0, "status read right after it");
+    check_next_edge(reset_high_edge + READY_EDGE, "status read", reset_beat_gap);
+
+    reset_then_send(header_command(8'hb0, header_bit(20)), "opcode b0 with bit 20");
+    tuple_next_edge("tuple after opcode b0 with bit 20");
+    status_command(OP_READ_STATUS, 1'b0, "status read after opcode b0 with bit 20");
+
+    // start with a valid read
+    reset_then_send(header_command(OP_READ_STATUS, header_bit(24)), "status read with clear");
+    expected_counts.push_back('{0, 0});
+    send_barred(OP_READ_COUNTERS, header_bit(21));
+    check_first_ready("counter read with bit 21 after the status read");
+    status_command(OP_READ_STATUS, 1'b0, "status read after the counter read with bit 21");
+    check_barred_release("status read after the counter read with bit 21");
+
+    // restore the mask
+    send(command(OP_STAGE_MASK, 8'd0, 3'd0, 1'b0, '1));
+    swap();
+    send_probes('1, '0, "after the resets");
+    check_status_counts();
+    show_counts("header_after_reset");
+  endtask
+
+  // rejected_commands saturated by header bits
+  task automatic test_header_saturation();
+    in_beat_t beat;
+    longint unsigned first;
+    int total;
+    if (!$value$plusargs("rejections=%d", total)) total = 65540;
+    reset_and_wait();
+    start_counts();
+    load_set(random_mask());
+    swap();
+    send_tuples(20);
+
+    // Reject one command at every edge that the ingress allows, one in
+    // sixteen for its opcode or index rather than its header bits.
+    $display("[edge %0d] sending %0d rejected commands", edge_number, total);
+    first = 0;
+    for (int i = 0; i < total; i++) begin
+      longint unsigned previous;
+      int gap;
+      previous = edge_number;
+      gap = ready_gap();
+      if (i % 16 == 15) begin
+        beat = command(opcode_by_number(8 + i % 7), 8'($urandom()), 3'($urandom()), 1'($urandom()));
+        if (i % 32 == 15) beat = command(OP_STAGE_BOUNDS, 8'($urandom_range(QUERIES, 255)), 3'($urandom()));
+      end else begin
+        bit [7:0] opcode;
+        opcode = opcode_by_number($urandom_range(0, 14));
+        beat = header_command(opcode, random_bad_header(opcode), 8'($urandom()), 3'($urandom()),
+                              {random_word(), random_word(), random_word(), random_word(),
+                               random_word(), random_word(), random_word(), random_word()});
+      end
+      send(beat);
+      if (!model.last_rejected) fail($sformatf("model obeys command %h with header bits %b", beat.data[7:0], beat.data[31:19]));
+      driven_rejected++;
+      if (i == 0) first = edge_number;
+      else if (edge_number != previous + longint'(gap))
+        fail($sformatf("rejected command %0d accepted %0d edges after the one before, %0d expected", i, edge_number - previous, gap));
+      if (i % 16384 == 16383) $display("[edge %0d] %0d rejected commands sent", edge_number, i + 1);
+    end
+    status_command(OP_READ_STATUS, 1'b0, "status read at saturation");
+
+    // hold the saturated count
+    for (int number = 19; number <= 31; number++) begin
+      bit [7:0] opcode;
+      opcode = opcode_by_number(number % 9);
+      if (opcode inside {OP_READ_COUNTERS, OP_READ_STATUS} && number == 24) opcode = OP_SWAP;
+      send_barred(opcode, header_bit(number));
+    end
+    status_command(OP_READ_STATUS, 1'b0, "status read at saturation after more header bits");
+    status_command(OP_READ_STATUS, 1'b1, "status read with clear at saturation");
+    send_barred(OP_SWAP, header_bit(27));
+    check_first_ready("swap with bit 27 after the clearing read");
+    send_barred(OP_READ_STATUS, header_bit(19));
+    send_barred(OP_STAGE_MASK, header_bit(24));
+    status_command(OP_READ_STATUS, 1'b0, "status read after the clear at saturation");
+    check_status_counts();
+
+    // swap the loaded set again
+    swap();
+    send_tuples(100);
+    read_counters(1'b0);
+    show_counts("header_saturation");
+  endtask
+
+  // Release 1.5: barred commands beside status reads, stops and staging
+  function automatic bit [7:0] stopping_opcode(int number);
+    case (number % 4)
+      0: return OP_SWAP;
+      1: return OP_BIST;
+      2: return OP_READ_COUNTERS;
+      default: return OP_READ_STATUS;
+    endcase
+  endfunction
+
+  // random header bits other than clear, at least one of them set
+  function automatic bit [31:19] other_header_bits();
+    bit [31:19] bits;
+    do bits = 13'($urandom()) & ~header_bit(24); while (bits == '0);
+    return bits;
+  endfunction
+
+  // one tuple with every column on one row, in each slot a row of its own
+  task automatic send_row_probes(bit [QUERIES-1:0] open_match, string label);
+    for (int first = 0; first < PROBE_ROWS - 1; first += SLOTS) begin
+      bit [TUPLE_BITS-1:0] tuples[SLOTS];
+      bit [SLOTS-1:0] present;
+      out_beat_t predicted;
+      for (int k = 0; k < SLOTS; k++) begin
+        for (int c = 0; c < COLUMNS; c++) tuples[k][CODE_BITS*c +: CODE_BITS] = {BUCKET_BITS'((first + k) % (PROBE_ROWS - 1)), 12'($urandom())};
+        present[k] = 1'b1;
+      end
+      send(tuple_beat(tuples, present, 1'b1));
+      predicted = model.expected[$];
+      for (int k = 0; k < SLOTS; k++) begin
+        if (predicted.data[SLOT_OUT_BITS*k +: QUERIES] != open_match)
+          fail($sformatf("%s: row probe %0d predicted %h, the probe set gives %h", label, (first + k) % (PROBE_ROWS - 1),
+                         predicted.data[SLOT_OUT_BITS*k +: QUERIES], open_match));
+      end
+    end
+  endtask
+
+  // barred STAGE_ACCEPT with bit 20, then a status read at the next edge
+  task automatic barred_then_status(bit clear, string label, bit [7:0] opcode = OP_STAGE_ACCEPT,
+                                    bit [31:19] header = header_bit(20));
+    longint unsigned previous;
+    send_barred(opcode, header, CLOSED_ROW, 3'($urandom_range(0, COLUMNS - 1)), '1);
+    previous = edge_number;
+    status_command(OP_READ_STATUS, clear, label);
+    check_next_edge(previous, label);
+  endtask
+
+  // E1: count of a barred command read by the status read right after it
+  task automatic test_header_status_read();
+    reset_and_wait();
+    start_counts();
+    stage_probe_set('1);
+    swap();
+    send_probes('1, '0, "before the barred writes");
+
+    // read without clear, then with clear
+    barred_then_status(1'b0, "status read right after a barred write");
+    status_command(OP_READ_STATUS, 1'b1, "status read with clear");
+    barred_then_status(1'b1, "status read with clear right after a barred write");
+    status_command(OP_READ_STATUS, 1'b0, "status read after the clear");
+    check_status_counts();
+
+    // count again after the clear
+    barred_then_status(1'b0, "status read right after a second barred write");
+    send_barred(OP_STAGE_ACCEPT, header_bit(20), CLOSED_ROW, 3'd5, '1);
+    send_barred(OP_STAGE_MASK, header_bit(20), 8'd0, 3'd0, '0);
+    send_errors(30, 40);
+    status_command(OP_READ_STATUS, 1'b0, "status read after more rejections");
+    check_status_counts();
+
+    // other barred and rejected commands right before a clearing read
+    barred_then_status(1'b1, "clearing read after opcode 50 with bit 20", 8'h50, header_bit(20));
+    barred_then_status(1'b1, "clearing read after STAGE_BOUNDS with bit 20", OP_STAGE_BOUNDS, header_bit(20));
+    barred_then_status(1'b1, "clearing read after STAGE_EDGE with clear", OP_STAGE_EDGE, header_bit(24));
+    barred_then_status(1'b1, "clearing read after STAGE_ACCEPT with bits 31 and 19", OP_STAGE_ACCEPT, header_bit(31) | header_bit(19));
+    begin
+      longint unsigned previous;
+      send(command(8'h00));
+      if (model.last_barred || !model.last_rejected) fail("opcode 00 not rejected alone");
+      driven_rejected++;
+      previous = edge_number;
+      status_command(OP_READ_STATUS, 1'b1, "clearing read after opcode 00");
+      check_next_edge(previous, "clearing read after opcode 00");
+    end
+    status_command(OP_READ_STATUS, 1'b0, "status read after the clearing reads");
+    check_status_counts();
+
+    // a barred stopping command, the read at its first ready edge
+    for (int number = 0; number < 4; number++) begin
+      send_barred(stopping_opcode(number), header_bit(20) | (number[0] ? header_bit(24) : '0));
+      status_command(OP_READ_STATUS, number[1], "status read right after a barred stopping command");
+      check_barred_release("status read after a barred stopping command");
+    end
+    status_command(OP_READ_STATUS, 1'b0, "status read after the barred stopping commands");
+    check_status_counts();
+
+    // a barred write at the first ready edge after a clearing read
+    status_command(OP_READ_STATUS, 1'b1, "clearing read");
+    send_barred(OP_STAGE_ACCEPT, header_bit(20), CLOSED_ROW, 3'd0, '1);
+    check_first_ready("barred write after the clearing read");
+    status_command(OP_READ_STATUS, 1'b0, "status read after it");
+    check_status_counts();
+
+    // none of the writes reached the active set
+    swap();
+    send_probes('1, '0, "after the swap");
+    show_counts("header_status_read");
+  endtask
+
+  // E2: barred stopping commands change nothing
+  task automatic test_header_stop_barred();
+    bit [QUERIES-1:0] second_mask;
+    reset_and_wait();
+    start_counts();
+    stage_probe_set('1);
+    swap();
+    send_probes('1, '0, "before the barred stopping commands");
+    send_errors(40, 30);
+    send_probes('1, '0, "with counts and errors held");
+
+    // a second set waits in staging
+    second_mask = {QUERIES/4{4'b1001}};
+    stage_probe_change(second_mask);
+    for (int number = 0; number < 4; number++) begin
+      bit [7:0] opcode;
+      opcode = stopping_opcode(number);
+      $display("[edge %0d] barred command %h with and without clear", edge_number, opcode);
+      for (int clear = 0; clear < 2; clear++) begin
+        bit [31:19] clear_bit;
+        clear_bit = clear ? header_bit(24) : '0;
+        send_barred(opcode, header_bit(20) | clear_bit);
+        send_barred(opcode, header_bit(20) | other_header_bits() | clear_bit);
+        send_barred(opcode, header_bit(19 + $urandom_range(0, 4)) | clear_bit);
+        send_barred(opcode, header_bit(25 + $urandom_range(0, 6)) | clear_bit);
+      end
+
+      // the counters, the counts and the active set are as before
+      send_probes('1, '0, "after the barred commands");
+      read_counters(1'b0);
+      status_command(OP_READ_STATUS, 1'b0, "status read after the barred commands");
+    end
+    check_status_counts();
+
+    // clear on a valid read still works, and the barred BIST left staging
+    read_counters(1'b1);
+    read_counters(1'b0);
+    swap();
+    send_probes(second_mask, second_mask, "after the swap of the second set");
+    show_counts("header_stop_barred");
+  endtask
+
+  // E3: exact stall of barred stopping commands in a tuple stream
+  task automatic test_header_stall();
+    in_beat_t beats[$];
+    reset_and_wait();
+    start_counts();
+    load_set(random_mask());
+    swap();
+    send_tuples(20);
+
+    // each stopping opcode between tuples, with and without clear
+    for (int i = 0; i < 48; i++) begin
+      bit [7:0] opcode;
+      bit [31:19] header;
+      opcode = stopping_opcode(i);
+      case ((i / 4) % 3)
+        0: header = header_bit(20);
+        1: header = other_header_bits();
+        default: header = header_bit(19 + $urandom_range(0, 12));
+      endcase
+      if (header == header_bit(24) || (i / 12) % 2 == 1) header |= header_bit(20);
+      if ((i / 24) % 2 == 1) header |= header_bit(24);
+      repeat ($urandom_range(1, 4)) beats.push_back(next_tuple(0));
+      beats.push_back(header_command(opcode, header, 8'($urandom()), 3'($urandom())));
+    end
+    repeat (4) beats.push_back(next_tuple(0));
+    send_unbroken(beats, "barred stopping commands between tuples");
+
+    // barred stopping commands back to back
+    beats.delete();
+    for (int i = 0; i < 8; i++) beats.push_back(header_command(stopping_opcode(i), header_bit(20) | ((i % 2) ? header_bit(24) : header_bit(19))));
+    repeat (4) beats.push_back(next_tuple(0));
+    send_unbroken(beats, "barred stopping commands back to back");
+    drain();
+
+    // a valid stopping command at H+3, its own stall unchanged
+    for (int number = 0; number < 4; number++) begin
+      bit [7:0] opcode;
+      opcode = stopping_opcode(number + 1);
+      send_tuples(4, 0);
+      send_barred(stopping_opcode(number), header_bit(20));
+      if (opcode == OP_BIST) opcode = OP_SWAP;
+      if (opcode == OP_READ_STATUS) status_command(opcode, 1'b0, "status read at H+3");
+      else send_command(opcode, 1'b0);
+      check_barred_release($sformatf("command %h after a barred stopping command", opcode));
+      send(next_tuple(0));
+      check_first_ready("tuple after the valid stopping command");
+    end
+
+    // under m_axis backpressure, where credits can hold ready at H+3
+    ready_percent = 35;
+    for (int i = 0; i < 60; i++) begin
+      bit [7:0] opcode;
+      opcode = stopping_opcode($urandom_range(0, 3));
+      send_tuples($urandom_range(0, 6), 0);
+      send_barred(opcode, random_bad_header(opcode), 8'($urandom()), 3'($urandom()));
+    end
+    send_tuples(20);
+    ready_percent = 100;
+    drain();
+    status_command(OP_READ_STATUS, 1'b0, "status read after the stream");
+    read_counters(1'b0);
+    check_status_counts();
+    show_counts("header_stall");
+  endtask
+
+  // E4: barred staging writes to every column leave the active set
+  task automatic test_header_stage_barred();
+    int number;
+    reset_and_wait();
+    start_counts();
+    stage_probe_set('1);
+    swap();
+    send_probes('1, '0, "before the barred writes");
+    send_row_probes('1, "before the barred writes");
+
+    // every kind to every column, through the header bits in turn
+    number = 0;
+    for (int c = 0; c < COLUMNS; c++) begin
+      for (int kind = 0; kind < 5; kind++) begin
+        bit [31:19] header;
+        bit [255:0] payload;
+        header = header_bit(19 + number % 13);
+        if (number % 5 == 4) header |= header_bit(20);
+        number++;
+        case (kind)
+          0: send_barred(OP_STAGE_ACCEPT, header, CLOSED_ROW, 3'(c), '1);
+          1: send_barred(OP_STAGE_EDGE, header, CLOSED_ROW, 3'(c), '1);
+          2: send_barred(OP_STAGE_EDGE, header, 8'(c % (PROBE_ROWS - 1)), 3'(c), '0);
+          3: send_barred(OP_STAGE_BOUNDS, header, 8'((11 * c + 3) % QUERIES), 3'(c), impossible_bounds());
+          default: begin
+            payload = '0;
+            payload[QUERIES-1:0] = {QUERIES/8{8'(1 << c)}};
+            send_barred(OP_STAGE_MASK, header, 8'($urandom()), 3'(c), payload);
+          end
+        endcase
+        send(next_tuple(0));
+      end
+    end
+    status_command(OP_READ_STATUS, 1'b0, "status read after the barred writes");
+
+    // swap the unchanged staging set in
+    swap();
+    send_probes('1, '0, "after the swap");
+    send_row_probes('1, "after the swap");
+    send_tuples(40);
+    check_status_counts();
+    show_counts("header_stage_barred");
+  endtask
