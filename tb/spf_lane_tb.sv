// Lane-level testbench

`timescale 1ns/1ps

module spf_lane_tb;

  import spf_pkg::*;

  localparam int MATCH_DELAY = 4;
  localparam int BAND_LOW = 1600;
  localparam int BAND_HIGH = 2399;
  localparam int EDGE_ROW_COUNT = 5;
  localparam int STREAM_CYCLES = 3000;
  localparam int RESET_EDGES = 16;
  localparam int BIST_MODE_EDGES = 4;
  localparam int BIST_MARCH_CYCLES = 10 * ROWS;
  localparam int BIST_DRAIN_LIMIT = 7;
  localparam int BIST_RESET_POINTS = 12;
  localparam int QUIET_EDGES = 20;
  localparam int WATCHDOG_EDGES = 100000;

  typedef logic [OFFSET_BITS-1:0] offset_t;
  typedef logic [TUPLE_BITS-1:0] tuple_t;
  typedef logic [QUERIES-1:0] match_t;
  typedef logic [BOUND_BITS-1:0] bound_t;

  typedef struct {
    bit valid;
    tuple_t code;
    match_t vector;
  } expected_t;

  // ports
  logic clk;
  logic rst_n;
  logic tuple_valid;
  tuple_t tuple_code;
  logic cfg_row_valid;
  logic [BUCKET_BITS-1:0] cfg_row;
  logic [COLUMNS*ACCEPT_BITS-1:0] cfg_accept;
  logic [COLUMNS*EDGE_BITS-1:0] cfg_edge;
  logic cfg_bound_valid;
  logic [QUERY_BITS-1:0] cfg_query;
  bound_t cfg_bound;
  logic match_valid;
  match_t match_vector;
  logic bist_mode;
  logic bist_start;
  logic bist_done;
  logic [LANE_MACROS-1:0] bist_fail;
  logic test_mode;
  logic scan_en;
  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;

  spf_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .tuple_valid(tuple_valid),
    .tuple_code(tuple_code),
    .cfg_row_valid(cfg_row_valid),
    .cfg_row(cfg_row),
    .cfg_accept(cfg_accept),
    .cfg_edge(cfg_edge),
    .cfg_bound_valid(cfg_bound_valid),
    .cfg_query(cfg_query),
    .cfg_bound(cfg_bound),
    .match_valid(match_valid),
    .match_vector(match_vector),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .scan_out(scan_out)
  );

  // active query set as the lane should hold it
  offset_t low_bound [COLUMNS][QUERIES];
  offset_t high_bound [COLUMNS][QUERIES];
  logic [ACCEPT_BITS-1:0] accept_row [COLUMNS][ROWS];
  logic [EDGE_BITS-1:0] edge_row [COLUMNS][ROWS];
  int edge_buckets[$];
  int written_buckets[$];

  // run state
  expected_t pending[$];
  string test_name;
  int unsigned seed;
  real period_ns;
  int cycle;
  int clock_edges = 0;
  int tuples_checked;
  bit armed;

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.74;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic fail(string message);
    $display("[cycle %0d] MISMATCH %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // watchdog
  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
    if (clock_edges > WATCHDOG_EDGES) fail("watchdog: run did not finish");
  end

  // column results ANDed over the six columns
  function automatic match_t column_match(tuple_t code);
    match_t result = '1;
    for (int c = 0; c < COLUMNS; c++) begin
      int bucket = int'(code[CODE_BITS*c + OFFSET_BITS +: BUCKET_BITS]);
      offset_t offset = code[CODE_BITS*c +: OFFSET_BITS];
      for (int q = 0; q < QUERIES; q++) begin
        logic accept = accept_row[c][bucket][q];
        logic lower = edge_row[c][bucket][q];
        logic upper = edge_row[c][bucket][QUERIES+q];
        result[q] &= accept | ((lower | upper) & (!lower | offset >= low_bound[c][q])
                                                & (!upper | offset <= high_bound[c][q]));
      end
    end
    return result;
  endfunction

  task automatic check_match(expected_t entry);
    string queries = "";
    if (!armed) return;
    if (match_valid !== entry.valid)
      fail($sformatf("match_valid %b, expected %b", match_valid, entry.valid));
    if (!entry.valid) return;
    if (match_vector !== entry.vector) begin
      for (int q = 0; q < QUERIES; q++)
        if (match_vector[q] !== entry.vector[q]) queries = {queries, $sformatf(" %0d", q)};
      fail($sformatf("tuple %h: match_vector %h, expected %h, queries%s differ",
                     entry.code, match_vector, entry.vector, queries));
    end
    tuples_checked++;
  endtask

  // advance one cycle and check the match register
  // Inputs are driven after the falling edge, so the expected vector uses the
  // bounds and rows driven in this cycle as well as all earlier ones.
  task automatic tick();
    expected_t entry;
    entry.valid = tuple_valid;
    entry.code = tuple_code;
    entry.vector = tuple_valid ? column_match(tuple_code) : '0;
    pending.push_back(entry);
    @(negedge clk);
    cycle++;
    if (pending.size() == MATCH_DELAY) check_match(pending.pop_front());

    // scramble the fields that no valid bit qualifies
    tuple_valid = 1'b0;
    cfg_row_valid = 1'b0;
    cfg_bound_valid = 1'b0;
    bist_start = 1'b0;
    tuple_code = TUPLE_BITS'({$urandom, $urandom, $urandom, $urandom});
    cfg_row = BUCKET_BITS'($urandom);
    cfg_query = QUERY_BITS'($urandom);
    for (int i = 0; i < COLUMNS*ACCEPT_BITS; i += 32) cfg_accept[i +: 32] = $urandom;
    for (int i = 0; i < COLUMNS*EDGE_BITS; i += 32) cfg_edge[i +: 32] = $urandom;
    for (int i = 0; i < BOUND_BITS; i += 16) cfg_bound[i +: 16] = 16'($urandom);
  endtask

  task automatic idle(int count);
    repeat (count) tick();
  endtask

  task automatic reset_lane();
    rst_n = 1'b0;
    idle(RESET_EDGES);
    rst_n = 1'b1;
    idle(MATCH_DELAY);
    armed = 1'b1;
  endtask

  // query set writes
  task automatic write_row(int bucket, logic [COLUMNS*ACCEPT_BITS-1:0] accept,
                           logic [COLUMNS*EDGE_BITS-1:0] edge_flags);
    cfg_row_valid = 1'b1;
    cfg_row = BUCKET_BITS'(bucket);
    cfg_accept = accept;
    cfg_edge = edge_flags;
    for (int c = 0; c < COLUMNS; c++) begin
      accept_row[c][bucket] = accept[ACCEPT_BITS*c +: ACCEPT_BITS];
      edge_row[c][bucket] = edge_flags[EDGE_BITS*c +: EDGE_BITS];
    end
    written_buckets.push_back(bucket);
    tick();
  endtask

  task automatic load_bound(int query, bound_t bounds);
    cfg_bound_valid = 1'b1;
    cfg_query = QUERY_BITS'(query);
    cfg_bound = bounds;
    for (int c = 0; c < COLUMNS; c++) begin
      low_bound[c][query] = bounds[BOUND_PAIR_BITS*c +: OFFSET_BITS];
      high_bound[c][query] = bounds[BOUND_PAIR_BITS*c + OFFSET_BITS +: OFFSET_BITS];
    end
  endtask

  // write edge buckets and one row of random flags
  task automatic write_rows();
    logic [COLUMNS*ACCEPT_BITS-1:0] accept;
    logic [COLUMNS*EDGE_BITS-1:0] edge_flags;
    int bucket;
    edge_buckets = '{0, ROWS - 1};
    while (edge_buckets.size() < EDGE_ROW_COUNT) begin
      bucket = $urandom_range(ROWS - 2, 1);
      if (!(bucket inside {edge_buckets})) edge_buckets.push_back(bucket);
    end
    foreach (edge_buckets[i]) write_row(edge_buckets[i], '0, '1);

    do bucket = $urandom_range(ROWS - 1, 0); while (bucket inside {edge_buckets});
    for (int i = 0; i < COLUMNS*ACCEPT_BITS; i += 32) accept[i +: 32] = $urandom;
    for (int i = 0; i < COLUMNS*EDGE_BITS; i += 32) edge_flags[i +: 32] = $urandom;
    write_row(bucket, accept, edge_flags);

    // keep the last write clear of the first tuple
    idle(2);
    $display("[cycle %0d] %s: wrote %0d edge rows and row %0d of random flags",
             cycle, test_name, edge_buckets.size(), bucket);
  endtask

  // bounds whose ranges all contain the band
  function automatic bound_t random_bounds();
    bound_t bounds;
    for (int c = 0; c < COLUMNS; c++) begin
      int low = $urandom_range(BAND_LOW - 1, 0);
      int high = $urandom_range(4095, BAND_HIGH + 1);
      if ($urandom_range(15, 0) == 0) low = 0;
      if ($urandom_range(15, 0) == 0) high = 4095;
      bounds[BOUND_PAIR_BITS*c +: BOUND_PAIR_BITS] = {OFFSET_BITS'(high), OFFSET_BITS'(low)};
    end
    return bounds;
  endfunction

  // tuples
  function automatic tuple_t band_tuple();
    tuple_t code;
    for (int c = 0; c < COLUMNS; c++) begin
      int bucket = edge_buckets[$urandom_range(edge_buckets.size() - 1, 0)];
      code[CODE_BITS*c +: CODE_BITS] = {BUCKET_BITS'(bucket), OFFSET_BITS'($urandom_range(BAND_HIGH, BAND_LOW))};
    end
    return code;
  endfunction

  function automatic tuple_t random_tuple();
    tuple_t code;
    for (int c = 0; c < COLUMNS; c++) begin
      int bucket = written_buckets[$urandom_range(written_buckets.size() - 1, 0)];
      code[CODE_BITS*c +: CODE_BITS] = {BUCKET_BITS'(bucket), OFFSET_BITS'($urandom)};
    end
    return code;
  endfunction

  task automatic send(tuple_t code);
    if ($urandom_range(15, 0) == 0) tick();
    tuple_valid = 1'b1;
    tuple_code = code;
    tick();
  endtask

  // probe both bounds of each query in each column
  // The other columns stay in the band, so every tuple checks one column of
  // all queries at once.
  task automatic probe_queries(int queries[$], int random_count);
    tuple_t code;
    foreach (queries[i]) begin
      for (int c = 0; c < COLUMNS; c++) begin
        offset_t values[4] = '{low_bound[c][queries[i]] - 1, low_bound[c][queries[i]],
                               high_bound[c][queries[i]], high_bound[c][queries[i]] + 1};
        foreach (values[v]) begin
          code = band_tuple();
          code[CODE_BITS*c +: OFFSET_BITS] = values[v];
          send(code);
        end
      end
    end
    repeat (random_count) send($urandom_range(1, 0) != 0 ? random_tuple() : band_tuple());
  endtask

  task automatic probe_all(string phase);
    int queries[$];
    for (int q = 0; q < QUERIES; q++) queries.push_back(q);
    probe_queries(queries, 200);
    idle(MATCH_DELAY);
    $display("[cycle %0d] %s: %s checked, %0d tuples so far", cycle, test_name, phase, tuples_checked);
  endtask

  function automatic void shuffle(ref int values[$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int j = $urandom_range(i, 0);
      int held = values[i];
      values[i] = values[j];
      values[j] = held;
    end
  endfunction

  task automatic test_bound_order();
    int order[$];
    reset_lane();
    write_rows();

    // load in descending order
    for (int q = QUERIES - 1; q >= 0; q--) begin
      load_bound(q, random_bounds());
      tick();
    end
    probe_all("descending load");

    // load a random permutation
    for (int q = 0; q < QUERIES; q++) order.push_back(q);
    shuffle(order);
    foreach (order[i]) begin
      load_bound(order[i], random_bounds());
      tick();
    end
    probe_all("random permutation load");

    // reload neighbours one at a time, the upper one first
    // Probing right after each load shows a write that lands in another
    // query, before a later load can cover it.
    order.delete();
    for (int q = 0; q < QUERIES - 1; q++) order.push_back(q);
    shuffle(order);
    foreach (order[i]) begin
      load_bound(order[i] + 1, random_bounds());
      tick();
      probe_queries('{order[i] + 1}, 4);
      load_bound(order[i], random_bounds());
      tick();
      probe_queries('{order[i]}, 4);
    end
    idle(MATCH_DELAY);
    $display("[cycle %0d] %s: neighbour reloads checked, %0d tuples so far", cycle, test_name, tuples_checked);
  endtask

  // move both bounds the same way, so each range holds codes the other lacks
  function automatic bound_t shifted_bounds(int query);
    bound_t bounds;
    for (int c = 0; c < COLUMNS; c++) begin
      int old_low = int'(low_bound[c][query]);
      int old_high = int'(high_bound[c][query]);
      int low = old_low;
      int high = old_high;
      for (int attempt = 0; attempt < 100; attempt++) begin
        int new_low = $urandom_range(BAND_LOW - 1, 0);
        int new_high = $urandom_range(4095, BAND_HIGH + 1);
        if ((new_low > old_low && new_high > old_high) || (new_low < old_low && new_high < old_high)) begin
          low = new_low;
          high = new_high;
          break;
        end
      end
      bounds[BOUND_PAIR_BITS*c +: BOUND_PAIR_BITS] = {OFFSET_BITS'(high), OFFSET_BITS'(low)};
    end
    return bounds;
  endfunction

  // tuple inside the first ranges and outside the second in every column that moved
  function automatic tuple_t split_tuple(bound_t inside_bounds, bound_t outside_bounds);
    tuple_t code = band_tuple();
    for (int c = 0; c < COLUMNS; c++) begin
      int inside_low = int'(inside_bounds[BOUND_PAIR_BITS*c +: OFFSET_BITS]);
      int inside_high = int'(inside_bounds[BOUND_PAIR_BITS*c + OFFSET_BITS +: OFFSET_BITS]);
      int outside_low = int'(outside_bounds[BOUND_PAIR_BITS*c +: OFFSET_BITS]);
      int outside_high = int'(outside_bounds[BOUND_PAIR_BITS*c + OFFSET_BITS +: OFFSET_BITS]);
      if (inside_low < outside_low)
        code[CODE_BITS*c +: OFFSET_BITS] = OFFSET_BITS'($urandom_range(outside_low - 1, inside_low));
      else if (inside_high > outside_high)
        code[CODE_BITS*c +: OFFSET_BITS] = OFFSET_BITS'($urandom_range(inside_high, outside_high + 1));
    end
    return code;
  endfunction

  function automatic bound_t current_bounds(int query);
    bound_t bounds;
    for (int c = 0; c < COLUMNS; c++)
      bounds[BOUND_PAIR_BITS*c +: BOUND_PAIR_BITS] = {high_bound[c][query], low_bound[c][query]};
    return bounds;
  endfunction

  task automatic test_bound_timing();
    bit reload [STREAM_CYCLES + 1];
    int order[$];
    int query;
    int next_query;
    bound_t old_bounds;
    bound_t next_bounds;
    int reloads = 0;

    reset_lane();
    write_rows();

    // load every query
    for (int q = 0; q < QUERIES; q++) begin
      load_bound(q, random_bounds());
      tick();
    end
    idle(MATCH_DELAY);
    $display("[cycle %0d] %s: all bounds loaded", cycle, test_name);

    // plan reloads one to four cycles apart
    for (int k = 1; k <= STREAM_CYCLES; k += $urandom_range(4, 1)) reload[k] = 1'b1;

    // stream a tuple every cycle while reloading
    // A bound sampled at the lane pins with a tuple is used by that tuple's
    // compare, so the tuple one cycle earlier is built to tell the old bound
    // from the new one, and so is the tuple of the reload cycle.
    for (int k = 0; k < STREAM_CYCLES; k++) begin
      // take the queries in shuffled rounds
      if (order.size() == 0) begin
        for (int q = 0; q < QUERIES; q++) order.push_back(q);
        shuffle(order);
      end
      if (reload[k]) begin
        query = next_query;
        old_bounds = current_bounds(query);
        load_bound(query, next_bounds);
        reloads++;
      end
      if (reload[k + 1]) begin
        next_query = order.pop_front();
        next_bounds = shifted_bounds(next_query);
      end

      tuple_valid = 1'b1;
      if (reload[k + 1] && (!reload[k] || $urandom_range(1, 0) != 0))
        tuple_code = split_tuple(current_bounds(next_query), next_bounds);
      else if (reload[k])
        tuple_code = split_tuple(current_bounds(query), old_bounds);
      else
        tuple_code = $urandom_range(1, 0) != 0 ? band_tuple() : random_tuple();
      tick();

      if (k % 1000 == 999)
        $display("[cycle %0d] %s: %0d reloads, %0d tuples checked", cycle, test_name, reloads, tuples_checked);
    end
    idle(MATCH_DELAY);
  endtask

  // BIST
  task automatic start_bist();
    bist_mode = 1'b1;
    idle(BIST_MODE_EDGES);
    bist_start = 1'b1;
    tick();
  endtask

  task automatic finish_bist(int start_cycle, output int duration);
    while (bist_done !== 1'b1) begin
      if (cycle - start_cycle > BIST_MARCH_CYCLES + 100) fail("bist_done did not rise");
      tick();
    end

    // count from the edge that samples bist_start to the edge that raises bist_done
    duration = cycle - 1 - start_cycle;
    if (bist_fail !== '0) fail($sformatf("bist_fail %b after a clean run", bist_fail));
    if (duration < BIST_MARCH_CYCLES || duration > BIST_MARCH_CYCLES + BIST_DRAIN_LIMIT)
      fail($sformatf("BIST took %0d cycles", duration));
    bist_mode = 1'b0;
    idle(2);
  endtask

  task automatic test_bist_reset();
    int duration;
    int start_cycle;
    int repeat_duration;

    reset_lane();
    if (bist_done !== 1'b0) fail("bist_done high after reset");
    start_cycle = cycle + BIST_MODE_EDGES;
    start_bist();
    finish_bist(start_cycle, duration);
    $display("[cycle %0d] %s: BIST passed in %0d cycles from bist_start to bist_done", cycle, test_name, duration);

    // pulse reset for one edge near the end of a run
    for (int offset = duration - BIST_RESET_POINTS; offset < duration; offset++) begin
      reset_lane();
      start_cycle = cycle + BIST_MODE_EDGES;
      start_bist();
      while (cycle - start_cycle < offset) begin
        if (bist_done !== 1'b0) fail($sformatf("bist_done rose before the reset at %0d", offset));
        tick();
      end
      rst_n = 1'b0;
      tick();
      rst_n = 1'b1;
      repeat (QUIET_EDGES) begin
        tick();
        if (bist_done !== 1'b0)
          fail($sformatf("bist_done rose after one edge of reset %0d cycles after bist_start", offset));
      end
      bist_mode = 1'b0;
      $display("[cycle %0d] %s: reset %0d cycles after bist_start, bist_done stayed low", cycle, test_name, offset);
    end

    // run once more after the interrupted runs
    reset_lane();
    start_cycle = cycle + BIST_MODE_EDGES;
    start_bist();
    finish_bist(start_cycle, repeat_duration);
    if (repeat_duration != duration)
      fail($sformatf("BIST took %0d cycles after the resets, %0d before", repeat_duration, duration));
    $display("[cycle %0d] %s: BIST passed again in %0d cycles", cycle, test_name, repeat_duration);
  endtask

  // run selection
  initial begin
    cycle = 0;
    tuples_checked = 0;
    armed = 1'b0;
    rst_n = 1'b1;
    tuple_valid = 1'b0;
    tuple_code = '0;
    cfg_row_valid = 1'b0;
    cfg_row = '0;
    cfg_accept = '0;
    cfg_edge = '0;
    cfg_bound_valid = 1'b0;
    cfg_query = '0;
    cfg_bound = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "bound_order";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("spf_lane_tb: run %s, seed %0d, period %.3f ns", test_name, seed, period_ns);
    @(negedge clk);

    case (test_name)
      "bound_order": test_bound_order();
      "bound_timing": test_bound_timing();
      "bist_reset": test_bist_reset();
      default: fail({"unknown run ", test_name});
    endcase
    if (tuples_checked > 0) $display("[cycle %0d] %s: %0d tuples checked", cycle, test_name, tuples_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
