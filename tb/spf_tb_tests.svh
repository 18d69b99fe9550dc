// Pauraque-SPF testbench runs

  // memory instances by number, as bist_fail orders them
  string memory_paths[MACROS];
  int memory_bits[MACROS];

  function automatic void fill_memory_table();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        memory_paths[LANE_MACROS*lane + c] = $sformatf("u_lane%0d.g_column[%0d].u_column.u_accept_ram.u_macro", lane, c);
        memory_bits[LANE_MACROS*lane + c] = ACCEPT_BITS;
        memory_paths[LANE_MACROS*lane + COLUMNS + c] = $sformatf("u_lane%0d.g_column[%0d].u_column.u_edge_ram.u_macro", lane, c);
        memory_bits[LANE_MACROS*lane + COLUMNS + c] = EDGE_BITS;
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      memory_paths[LANES*LANE_MACROS + c] = $sformatf("u_staging.g_column[%0d].u_accept_ram.u_macro", c);
      memory_bits[LANES*LANE_MACROS + c] = ACCEPT_BITS;
      memory_paths[LANES*LANE_MACROS + COLUMNS + c] = $sformatf("u_staging.g_column[%0d].u_edge_ram.u_macro", c);
      memory_bits[LANES*LANE_MACROS + COLUMNS + c] = EDGE_BITS;
    end
    memory_paths[MACROS-1] = "u_staging.u_bounds_ram.u_macro";
    memory_bits[MACROS-1] = 256;
  endfunction

  // Match a fault pattern as the memory models do. Alternatives are
  // separated by commas, and the dot-separated parts of one alternative
  // must be found in the path in order.
  function automatic bit ordered_parts(string path, string pattern);
    int start;
    int from;
    start = 0;
    from = 0;
    while (start <= pattern.len()) begin
      int stop;
      int found;
      string part;
      stop = start;
      while (stop < pattern.len() && pattern[stop] != ".") stop++;
      part = pattern.substr(start, stop - 1);
      found = -1;
      for (int i = from; i + part.len() <= path.len() && found < 0; i++) begin
        if (path.substr(i, i + part.len() - 1) == part) found = i;
      end
      if (part.len() == 0 || found < 0) return 1'b0;
      from = found + part.len();
      start = stop + 1;
    end
    return 1'b1;
  endfunction

  function automatic bit named_by(string path, string patterns);
    int start;
    start = 0;
    while (start <= patterns.len()) begin
      int stop;
      stop = start;
      while (stop < patterns.len() && patterns[stop] != ",") stop++;
      if (ordered_parts(path, patterns.substr(start, stop - 1))) return 1'b1;
      start = stop + 1;
    end
    return 1'b0;
  endfunction

  // memories that one pattern and bit make faulty
  function automatic bit [MACROS-1:0] faulty_memories(string pattern, int bit_index);
    bit [MACROS-1:0] hit;
    hit = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (bit_index >= 0 && bit_index < memory_bits[m] && named_by({"spf_tb.dut.", memory_paths[m]}, pattern)) hit[m] = 1'b1;
    end
    return hit;
  endfunction

  // background tuple sender
  task automatic sender(int empty_percent = 10, int malformed_percent = 0);
    sender_busy = 1'b1;
    while (!sender_stop) send(next_tuple(empty_percent, malformed_percent));
    sender_busy = 1'b0;
  endtask

  task automatic start_sender(int empty_percent = 10, int malformed_percent = 0);
    sender_stop = 1'b0;
    sender_busy = 1'b1;
    fork
      sender(empty_percent, malformed_percent);
    join_none
  endtask

  task automatic stop_sender();
    sender_stop = 1'b1;
    wait (!sender_busy);
  endtask

  // tuple right after a stopping command, checked for the first ready edge
  task automatic stop_then_tuple(bit [7:0] opcode, bit clear = 1'b0);
    send_command(opcode, clear);
    send(next_tuple(0));
    if (last_tuple_edge != last_stop_release)
      fail($sformatf("tuple after command %h accepted at edge %0d, s_axis_tready rose at edge %0d", opcode, last_tuple_edge, last_stop_release));
    $display("[edge %0d] tuple after command %h accepted at the first ready edge %0d (stall %0d)", edge_number, opcode, last_tuple_edge, last_stop_release - stop_edge - 1);
  endtask

  // one beat per edge over a window of high m_axis_tready
  task automatic check_full_rate(int edges, string label);
    longint unsigned start_edge;
    longint unsigned start_count;
    start_edge = edge_number;
    start_count = accepts_in_window;
    repeat (edges) @(negedge clk);
    if (accepts_in_window - start_count != edge_number - start_edge)
      fail($sformatf("%s: %0d beats accepted in %0d edges with m_axis_tready high", label, accepts_in_window - start_count, edge_number - start_edge));
  endtask

  // sustained workload
  task automatic test_workload();
    int beats;
    longint unsigned start_edge;
    longint unsigned start_count;
    if (!$value$plusargs("beats=%d", beats)) beats = 6000;
    reset_and_wait();
    load_rows = ROWS;
    load_set('1);
    load_rows = 48;
    swap();
    send_tuples(16);
    drain();

    // stream back to back
    exact_latency = 1'b1;
    $display("[edge %0d] streaming %0d tuple beats", edge_number, beats);
    send(next_tuple());
    start_edge = last_tuple_edge;
    start_count = tuple_beats_accepted;
    for (int i = 1; i < beats; i++) begin
      send(next_tuple());
      if (i % 4000 == 0) show_counts("workload");
    end
    tuples_per_cycle = 4.0 * real'(tuple_beats_accepted - start_count + 1) / real'(last_tuple_edge - start_edge + 1);
    throughput_measured = 1'b1;
    $display("[edge %0d] %0d beats in %0d edges", edge_number, tuple_beats_accepted - start_count + 1, last_tuple_edge - start_edge + 1);
    if (tuples_per_cycle < 4.0) fail($sformatf("throughput %.3f tuples a cycle", tuples_per_cycle));
    drain();
    exact_latency = 1'b0;

    // counts of the whole stream
    read_counters(1'b1);
    read_status();
    read_counters(1'b0);
  endtask

  // query set load and swap
  task automatic test_swap();
    in_beat_t writes[$];
    bit [255:0] payload;
    int rows;
    reset_and_wait();

    // first set over every row, with rows written twice
    load_rows = ROWS;
    load_set(random_mask(), 0, 64);
    load_rows = 48;
    swap();
    send_tuples(300);
    read_status();

    // second set staged under traffic
    previous_queries = queries;
    queries = new();
    queries.draw(random_mask(), 64);
    queries.stage_commands(writes, 16);
    $display("[edge %0d] staging a second set under traffic (%0d writes, %0d equality, %0d narrow ranges)",
             edge_number, writes.size(), queries.equality_ranges, queries.narrow_ranges);
    if (queries.equality_ranges == 0 || queries.narrow_ranges == 0) fail("query set has no equality or narrow range");
    send_mixed(writes, 40);

    // late writes directly before the swap
    rows = 0;
    repeat (3) begin
      payload = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
      send(command(OP_STAGE_ACCEPT, queries.random_row(), 3'($urandom_range(0, 5)), 1'b0, payload));
      rows++;
    end
    send_tuples(24);
    swap();
    send_tuples(300);
    read_status();

    // swap again without new writes
    send_tuples(24);
    send(queries.mask_command());
    swap();
    send_tuples(200);

    // third set over fewer rows, then a new mask alone
    load_rows = 24;
    load_set(random_mask(), 4);
    send_tuples(40);
    queries.mask = random_mask();
    send(queries.mask_command());
    swap();
    send_tuples(300);
    read_status();
    read_counters(1'b1);

    sweep_comparators();
    read_status();
    read_counters(1'b0);
  endtask

  // Observe every comparator of every lane directly. Each query has an
  // equality on every column in a bucket of its own, so a tuple can match
  // only its own query, and the second set complements every value.
  task automatic sweep_comparators();
    spf_query_set first;
    first = null;
    for (int phase = 0; phase < 2; phase++) begin
      in_beat_t writes[$];
      int cases[$];
      previous_queries = null;
      queries = new();
      queries.draw_equalities(first);
      queries.stage_commands(writes);
      $display("[edge %0d] comparator sweep %0d: staging %0d writes", edge_number, phase, writes.size());
      send_all(writes);
      staging_ok = 1'b1;
      swap();

      // one tuple per query at v, and one per column at v-1 and v+1
      for (int q = 0; q < QUERIES; q++) begin
        cases.push_back(q * 16 + 15);
        for (int c = 0; c < COLUMNS; c++) begin
          cases.push_back(q * 16 + 2 * c);
          cases.push_back(q * 16 + 2 * c + 1);
        end
      end
      cases.shuffle();
      foreach (cases[i]) begin
        bit [TUPLE_BITS-1:0] tuples[SLOTS];
        bit [QUERIES-1:0] intended;
        int q;
        int column;
        int step;
        q = cases[i] / 16;
        column = (cases[i] % 16 == 15) ? -1 : (cases[i] % 16) / 2;
        step = (column < 0) ? 0 : ((cases[i] % 2) ? 1 : -1);
        for (int c = 0; c < COLUMNS; c++) begin
          bit [CODE_BITS-1:0] code;
          code = queries.low[q][c];
          if (c == column) code[OFFSET_BITS-1:0] = code[OFFSET_BITS-1:0] + OFFSET_BITS'(step);
          tuples[0][CODE_BITS*c +: CODE_BITS] = code;
        end
        for (int k = 1; k < SLOTS; k++) tuples[k] = tuples[0];
        intended = (column < 0) ? (QUERIES'(1) << q) : '0;
        if (queries.range_match(tuples[0]) != intended)
          fail($sformatf("sweep tuple for query %0d column %0d step %0d matches %h", q, column, step, queries.range_match(tuples[0])));
        send(tuple_beat(tuples, 4'hf, i % 8 == 7));
      end
      show_counts($sformatf("comparator sweep %0d", phase));
      first = queries;
    end
  endtask

  // BIST on every memory
  task automatic test_bist();
    reset_and_wait();
    load_set(random_mask());
    swap();
    send_tuples(100);

    // BIST in the first cycle after the swap
    swap();
    send_command(OP_BIST);
    if (last_stop_release != stop_edge)
      fail("BIST command not accepted in the first cycle after the swap");
    $display("[edge %0d] BIST accepted at the first ready edge after the swap", last_stop_release);
    send_tuples(60);
    read_status();
    read_counters(1'b0);

    // reload without the mask, which BIST keeps
    load_set(random_mask(), 0, 0, 1'b0);
    swap();
    send_tuples(300);
    read_status();
    read_counters(1'b1);

    // run again from the state that the first run left
    send_command(OP_BIST);
    send_tuples(20);
    read_status();
  endtask

  // BIST with read bits stuck in the memories that the patterns name
  task automatic test_bist_fault();
    string pattern;
    int bit_index;
    bit [MACROS-1:0] stuck_one;
    bit [MACROS-1:0] stuck_zero;
    fill_memory_table();
    stuck_one = '0;
    stuck_zero = '0;
    if ($value$plusargs("stuck_macro=%s", pattern) && $value$plusargs("stuck_bit=%d", bit_index))
      stuck_one = faulty_memories(pattern, bit_index);
    if ($value$plusargs("stuck0_macro=%s", pattern) && $value$plusargs("stuck0_bit=%d", bit_index))
      stuck_zero = faulty_memories(pattern, bit_index);
    if ((stuck_one | stuck_zero) == '0) fail("bist_fault needs +stuck_macro or +stuck0_macro naming a memory");
    $display("spf_tb: %0d memories with a bit stuck at 1, %0d with a bit stuck at 0, bist_fail %h expected",
             $countones(stuck_one), $countones(stuck_zero), stuck_one | stuck_zero);
    model.faulty = stuck_one | stuck_zero;

    reset_and_wait();
    send_tuples(20);
    send_command(OP_BIST);
    send_tuples(20);
    read_status();

    // clear the reported flags by reset
    reset_and_wait();
    read_status();
  endtask

  // counter reads between packets, under backpressure
  task automatic test_readback();
    reset_and_wait();
    load_set(random_mask());
    swap();
    send_tuples(40);
    for (int round = 0; round < 14; round++) begin
      int stall;
      send_tuples($urandom_range(4, 40));

      // stall m_axis while the packet leaves
      stall = (round % 3 == 1) ? $urandom_range(20, 60) : (round % 3 == 2 ? 2 : 0);
      if (stall > 0) begin
        ready_pattern(1'b1, $urandom_range(2, 10));
        ready_pattern(1'b0, stall);
      end
      case (round % 4)
        0: read_counters(1'b0);
        1: read_counters(1'b1);
        2: read_status();
        default: begin
          read_counters(1'b1);
          read_counters(1'b0);
          read_status();
        end
      endcase
      send_tuples($urandom_range(4, 40));
    end
    drain();
    read_counters(1'b1);
    read_counters(1'b0);
  endtask

  // a tuple in the first cycle after every stopping command
  task automatic test_after_stop();
    reset_and_wait();
    load_set(random_mask());
    stop_then_tuple(OP_SWAP);
    send_tuples(30);
    stop_then_tuple(OP_READ_COUNTERS);
    send_tuples(30);
    stop_then_tuple(OP_READ_COUNTERS, 1'b1);
    send_tuples(30);
    stop_then_tuple(OP_READ_STATUS);
    send_tuples(30);
    load_set(random_mask());
    send_tuples(12);
    stop_then_tuple(OP_SWAP);
    send_tuples(30);
    stop_then_tuple(OP_READ_COUNTERS, 1'b1);
    send_tuples(20);
    stop_then_tuple(OP_BIST);
    send_tuples(30);
    stop_then_tuple(OP_READ_STATUS);
    send_tuples(20);
  endtask

  // m_axis backpressure patterns
  task automatic test_backpressure();
    reset_and_wait();
    load_set(random_mask());
    swap();
    send_tuples(10);
    start_sender();
    repeat (40) @(negedge clk);

    // short stalls, then long high periods
    for (int i = 0; i < 6; i++) begin
      ready_pattern(1'b0, 2);
      ready_pattern(1'b1, 300);
      repeat (40) @(negedge clk);
      check_full_rate(240, "after a two-cycle stall");
      repeat (22) @(negedge clk);
    end

    // random patterns
    ready_percent = 50;
    repeat (600) @(negedge clk);
    ready_percent = 90;
    repeat (600) @(negedge clk);
    ready_percent = 10;
    repeat (400) @(negedge clk);
    ready_percent = 100;
    repeat (40) @(negedge clk);
    check_full_rate(200, "after random backpressure");

    // long stall and alternating ready
    ready_pattern(1'b0, 200);
    repeat (240) @(negedge clk);
    check_full_rate(200, "after a long stall");
    for (int i = 0; i < 150; i++) ready_pattern(i % 2, 1);
    for (int i = 0; i < 150; i++) ready_pattern(i % 3 != 0, 1);
    repeat (340) @(negedge clk);
    check_full_rate(200, "after alternating ready");
    stop_sender();

    // readback under random backpressure
    ready_percent = 40;
    for (int i = 0; i < 6; i++) begin
      send_tuples($urandom_range(5, 30));
      read_counters($urandom_range(0, 1));
    end
    send_tuples(30);
    ready_percent = 100;
  endtask

  // malformed beats and rejected commands
  task automatic send_rejected(ref int rows[$]);
    bit [255:0] payload;
    bit [7:0] opcode;
    bit [7:0] index;
    payload = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
    index = 8'($urandom());
    case ($urandom_range(0, 3))
      0: begin
        do opcode = 8'($urandom()); while (opcode inside {OP_STAGE_ACCEPT, OP_STAGE_EDGE, OP_STAGE_BOUNDS, OP_STAGE_MASK,
                                                           OP_SWAP, OP_BIST, OP_READ_COUNTERS, OP_READ_STATUS});
        send(command(opcode, index, 3'($urandom()), 1'($urandom()), payload));
      end
      1: begin
        index = queries.random_row();
        send(command(OP_STAGE_ACCEPT, index, 3'($urandom_range(6, 7)), 1'b0, payload));
        rows.push_back(index);
      end
      2: begin
        index = queries.random_row();
        send(command(OP_STAGE_EDGE, index, 3'($urandom_range(6, 7)), 1'b0, payload));
        rows.push_back(index);
      end
      default: begin
        send(command(OP_STAGE_BOUNDS, 8'($urandom_range(QUERIES, 255)), 3'($urandom()), 1'b0, payload));
      end
    endcase
  endtask

  task automatic test_malformed();
    int rows[$];
    int saturate;
    if (!$value$plusargs("saturate=%d", saturate)) saturate = 1;
    reset_and_wait();
    no_range_percent = 70;
    load_set(random_mask());
    swap();

    // malformed and empty slots
    send_tuples(300, 40, 60);
    send_tuples(20, 100, 0);
    send_tuples(20, 100, 100);
    read_status();

    // rejected commands inside tuple packets
    for (int i = 0; i < 200; i++) begin
      send(next_tuple(10, 10));
      send_rejected(rows);
      if (i % 5 == 0) send_rejected(rows);
    end
    send(queries.mask_command());
    read_status();

    // tuples on the rows that rejected writes named
    swap();
    foreach (rows[i]) begin
      bit [TUPLE_BITS-1:0] tuples[SLOTS];
      in_beat_t beat;
      for (int k = 0; k < SLOTS; k++) begin
        tuples[k] = queries.pick_tuple();
        tuples[k][CODE_BITS*(k + (i % 3)) + OFFSET_BITS +: BUCKET_BITS] = 8'(rows[i]);
      end
      beat = tuple_beat(tuples, 4'hf, (i % 4) == 3);
      known_rows(beat);
      send(beat);
    end
    read_status();
    read_counters(1'b1);

    // saturation of both status counts
    if (saturate != 0) begin
      $display("[edge %0d] saturating malformed_slots and rejected_commands", edge_number);
      for (int i = 0; i < 16400; i++) begin
        in_beat_t beat;
        beat = next_tuple(0, 0);
        for (int k = 0; k < SLOTS; k++) beat.keep[16*k +: 16] = malformed_keep();
        send(beat);
      end
      if (saturate > 1) begin
        int unused[$];
        for (int i = 0; i < 65540; i++) send_rejected(unused);
      end
    end
    read_status();
  endtask

  // reset in mid-traffic and in the middle of long commands
  task automatic reset_under_traffic(int wait_edges, int reset_edges, string label);
    repeat (wait_edges) @(negedge clk);
    $display("[edge %0d] reset for %0d edges: %s", edge_number, reset_edges, label);
    apply_reset(reset_edges);
    repeat (READY_EDGE + 2) @(negedge clk);
    if (first_accept_after_reset != reset_high_edge + READY_EDGE)
      fail($sformatf("first beat after reset accepted at edge R+%0d", first_accept_after_reset - reset_high_edge));
  endtask

  task automatic check_cleared();
    read_status();
    read_counters(1'b0);
  endtask

  task automatic test_reset_traffic();
    bit [QUERIES-1:0] mask_value;
    reset_and_wait();
    mask_value = random_mask();
    load_set(mask_value);
    swap();

    // reset alone in mid-traffic, tvalid held high
    ready_percent = 70;
    start_sender();
    reset_under_traffic(300, 16 + $urandom_range(0, 6), "mid-traffic");
    repeat (60) @(negedge clk);
    stop_sender();
    drain();
    check_cleared();
    send_tuples(20);

    // staging survives reset, the mask does not
    queries.mask = mask_value;
    send(queries.mask_command());
    swap();
    send_tuples(100);

    // reset in the middle of a swap
    send_tuples(10);
    send_command(OP_SWAP);
    start_sender();
    reset_under_traffic(100, 16, "mid-swap");
    stop_sender();
    drain();
    check_cleared();
    send(queries.mask_command());
    swap();
    send_tuples(100);

    // reset in the middle of BIST
    send_command(OP_BIST);
    start_sender();
    reset_under_traffic(3000, 18, "mid-BIST");
    stop_sender();
    drain();
    check_cleared();
    load_set(random_mask());
    swap();
    send_tuples(100);

    // reset in the middle of a readback
    send_tuples(20);
    ready_pattern(1'b1, 12);
    ready_pattern(1'b0, 40);
    read_counters(1'b0);
    start_sender();
    reset_under_traffic(14, 16, "mid-readback");
    stop_sender();
    drain();
    check_cleared();
    send(queries.mask_command());
    swap();
    send_tuples(100);
    read_counters(1'b1);
  endtask

  // minimum reset from an arbitrary state
  task automatic test_reset_min();
    // offer beats before any reset, in whatever state the design starts
    start_sender();
    repeat (8) @(negedge clk);
    apply_reset(RESET_EDGES_MIN);
    repeat (READY_EDGE + 2) @(negedge clk);
    if (first_accept_after_reset != reset_high_edge + READY_EDGE)
      fail($sformatf("first beat after reset accepted at edge R+%0d", first_accept_after_reset - reset_high_edge));
    $display("[edge %0d] first beat after the minimum reset accepted at edge R+%0d", edge_number, first_accept_after_reset - reset_high_edge);
    repeat (40) @(negedge clk);
    stop_sender();
    check_cleared();

    // minimum reset again with beats in flight
    load_set(random_mask());
    swap();
    start_sender();
    reset_under_traffic(50, RESET_EDGES_MIN, "minimum length in mid-traffic");
    repeat (20) @(negedge clk);
    stop_sender();
    check_cleared();
    send(queries.mask_command());
    swap();
    send_tuples(200);
  endtask

  // random mix
  task automatic test_random();
    int actions;
    int bists;
    if (!$value$plusargs("actions=%d", actions)) actions = 100;
    bists = 0;
    reset_and_wait();
    load_set(random_mask(), $urandom_range(0, 6), 8);
    swap();
    for (int step = 0; step < actions; step++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 30) begin
        send_tuples($urandom_range(1, 60), $urandom_range(0, 30), $urandom_range(0, 30));
      end else if (choice < 38) begin
        bit [255:0] payload;
        payload = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
        case ($urandom_range(0, 2))
          0: send(command(OP_STAGE_ACCEPT, queries.random_row(), 3'($urandom_range(0, 5)), 1'b0, payload));
          1: send(command(OP_STAGE_EDGE, queries.random_row(), 3'($urandom_range(0, 5)), 1'b0, payload));
          default: send(command(OP_STAGE_BOUNDS, 8'($urandom_range(0, QUERIES - 1)), 3'($urandom()), 1'b0, payload));
        endcase
      end else if (choice < 46) begin
        if (staging_ok) begin
          ready_percent = 100;
          swap();
        end
      end else if (choice < 56) begin
        read_counters($urandom_range(0, 1));
      end else if (choice < 62) begin
        read_status();
      end else if (choice < 68) begin
        int rows[$];
        send_rejected(rows);
      end else if (choice < 80) begin
        case ($urandom_range(0, 4))
          0: ready_percent = 100;
          1: ready_percent = 90;
          2: ready_percent = 50;
          3: ready_percent = 20;
          default: begin
            ready_pattern(1'b0, $urandom_range(1, 40));
          end
        endcase
      end else if (choice < 84) begin
        in_beat_t writes[$];
        previous_queries = queries;
        queries = new();
        queries.draw(random_mask(), load_rows);
        queries.scramble($urandom_range(0, 8));
        queries.stage_commands(writes, 4);
        $display("[edge %0d] staging a new set under traffic", edge_number);
        send_mixed(writes, 30);
        staging_ok = 1'b1;
      end else if (choice < 87 && bists == 0) begin
        bists++;
        ready_percent = 100;
        send_command(OP_BIST);
      end else if (choice < 90) begin
        start_sender($urandom_range(0, 20), $urandom_range(0, 20));
        reset_under_traffic($urandom_range(1, 40), $urandom_range(16, 24), "random");
        stop_sender();
      end else begin
        send(queries.mask_command());
      end
      if (!staging_ok && $urandom_range(0, 3) == 0) begin
        load_set(random_mask(), $urandom_range(0, 6));
      end
      if (step % 20 == 0) show_counts($sformatf("random step %0d", step));
    end
    if (!staging_ok) load_set(random_mask());
    ready_percent = 100;
    swap();
    send_tuples(50);
    read_counters(1'b1);
    read_status();
  endtask
