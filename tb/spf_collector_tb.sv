// Collector testbench

`timescale 1ns/1ps

module spf_collector_tb;

  import spf_pkg::*;

  localparam real PERIOD_NS = 0.74;
  localparam real PERIOD_TOLERANCE = 0.01;
  localparam int MATCH_DELAY = 4;
  localparam int MASK_SETTLE_EDGES = MATCH_DELAY + 2;
  localparam int RESET_EDGES = 16;
  localparam int START_EDGES = 4;
  localparam int BIST_EDGES = 40;
  localparam int PROGRESS_LIMIT = 2000;
  localparam int KEEP_SLOT_BITS = OUT_DATA_BITS / 8 / SLOTS;
  localparam int COUNTER_LANE_BITS = OUT_DATA_BITS / 4;
  localparam longint unsigned COUNTER_MASK = (64'd1 << COUNTER_BITS) - 64'd1;
  localparam longint unsigned CARRY_COUNT = 64'd1 << 24;
  localparam int CARRY_FIRST_READ = 4_000_000;
  localparam int CARRY_BEATS = 4_400_000;
  localparam int CARRY_TAIL_BEATS = 5_000;
  localparam int CROSSING_READS = 4;
  localparam int CROSSING_LIMIT = 400_000;
  localparam int TRAFFIC_BEATS = 150_000;
  localparam longint unsigned PROGRESS_BEATS = 1_000_000;

  // status word fields
  localparam int STATUS_FAIL_LSB = 64;
  localparam int STATUS_BIST_CYCLES_LSB = 128;
  localparam int STATUS_SWAP_STALL_LSB = 144;
  localparam int STATUS_MALFORMED_LSB = 160;
  localparam int STATUS_REJECTED_LSB = 176;
  localparam int STATUS_QUERIES_LSB = 192;
  localparam int STATUS_BIST_RAN_BIT = 200;

  // query classes of the carry run, a quarter of the queries each
  // Queries 0 to 15 match in every full slot, 16 to 31 miss one slot in 256,
  // 32 to 47 match half the time and 48 to 63 three times in four.
  localparam int CLASS_QUERIES = QUERIES / 4;
  // Queries 4 and 21 stay masked and must read back 0.
  localparam logic [QUERIES-1:0] CARRY_MASK = ~((QUERIES)'(1) << 4 | (QUERIES)'(1) << 21);
  localparam int CARRY_QUERIES_PAST = 2 * CLASS_QUERIES - 2;

  typedef logic [QUERIES-1:0] match_t;
  typedef logic [OUT_DATA_BITS-1:0] data_t;
  typedef logic [OUT_DATA_BITS/8-1:0] keep_t;

  typedef enum int {NO_COMMAND, READ_COUNTERS, READ_CLEAR, READ_STATUS, RUN_BIST} command_t;
  typedef enum int {MATCH_BEAT, COUNTER_BEAT, STATUS_BEAT, BIST_STATUS_BEAT} beat_kind_t;
  typedef enum int {PATTERN_CARRY, PATTERN_TRAFFIC} pattern_t;

  typedef struct {
    beat_kind_t kind;
    int index;
    data_t data;
    keep_t keep;
    logic user;
    logic last;
  } beat_t;

  // ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic tuple_beat;
  logic tuple_last;
  logic [SLOTS-1:0] match_valid;
  logic [SLOTS*QUERIES-1:0] match_vector;
  data_t m_axis_tdata;
  keep_t m_axis_tkeep;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  match_t staging_mask;
  logic mask_load;
  logic mask_clear;
  logic read_counters;
  logic read_clear;
  logic read_status;
  logic status_request;
  logic status_queued;
  logic readback_done;
  logic credit_free;
  logic credit_take;
  logic credit_return;
  logic [MACROS-1:0] bist_fail;
  logic [15:0] bist_cycles;
  logic bist_ran;
  logic [15:0] swap_stall;
  logic [15:0] malformed_slots;
  logic [15:0] rejected_commands;

  spf_collector dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tuple_beat(tuple_beat),
    .tuple_last(tuple_last),
    .match_valid(match_valid),
    .match_vector(match_vector),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .staging_mask(staging_mask),
    .mask_load(mask_load),
    .mask_clear(mask_clear),
    .read_counters(read_counters),
    .read_clear(read_clear),
    .read_status(read_status),
    .status_request(status_request),
    .status_queued(status_queued),
    .readback_done(readback_done),
    .credit_free(credit_free),
    .credit_take(credit_take),
    .credit_return(credit_return),
    .bist_fail(bist_fail),
    .bist_cycles(bist_cycles),
    .bist_ran(bist_ran),
    .swap_stall(swap_stall),
    .malformed_slots(malformed_slots),
    .rejected_commands(rejected_commands)
  );

  // run settings
  string test_name;
  longint unsigned seed;
  real period_ns;
  longint unsigned edge_limit;

  // requests from the test program
  // The program only raises these counts and the edge process only reads
  // them, so that no variable has two writers.
  pattern_t pattern;
  longint unsigned send_total;
  int gap_percent;
  int stall_per_mille;
  int stall_longest;
  command_t command_request;
  int command_number;
  match_t mask_next;
  int mask_number;
  bit hold_at_crossing;
  longint unsigned crossing_mark;
  longint unsigned program_random;

  // model of the collector's visible state
  longint unsigned counts [QUERIES];
  match_t active_mask;
  beat_t expected[$];

  // ingress stand-in
  logic [3:0] credits;
  bit stopped;
  command_t command_stage;
  command_t running_command;
  int packet_beats;
  int takes_since_command;
  int bist_countdown;
  bit status_waiting;
  bit holding;
  beat_t held;

  // lane pipeline stand-in
  logic [SLOTS-1:0] pipe_valid [MATCH_DELAY];
  logic [SLOTS*QUERIES-1:0] pipe_vector [MATCH_DELAY];

  // progress
  bit armed;
  longint unsigned edge_number = 0;
  longint unsigned last_accept_edge = 0;
  longint unsigned idle_edges = 0;
  longint unsigned beats_sent = 0;
  longint unsigned beats_checked = 0;
  longint unsigned crossings = 0;
  int crossing_queries = 0;
  int commands_taken = 0;
  int commands_done = 0;
  int masks_loaded = 0;
  int stall_left = 0;
  longint unsigned edge_random = 0;

  assign credit_free = credits < CREDITS;

  // clock
  // The half period is a constant: with a delay read from a variable the
  // simulator ran the bench about five times slower. A run asked for another
  // period fails at its start.
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  task automatic fail(string message);
    $display("[edge %0d] MISMATCH %s", edge_number, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // xorshift generators, so that runs repeat from the seed alone
  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic longint unsigned random64();
    return next_random(edge_random);
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic longint unsigned program64();
    return next_random(program_random);
  endfunction

  function automatic int program_below(int limit);
    return int'(program64() % longint'(limit));
  endfunction

  // build one tuple beat's lane results
  function automatic void make_beat(output logic [SLOTS-1:0] valid, output logic [SLOTS*QUERIES-1:0] vectors,
                                    output logic last);
    longint unsigned draws = random64();
    for (int k = 0; k < SLOTS; k++) begin
      longint unsigned r1 = random64();
      match_t vector;
      if (pattern == PATTERN_CARRY) begin
        logic [15:0] slot_draws = draws[16*k +: 16];
        logic [CLASS_QUERIES-1:0] rare_miss = '1;
        if (slot_draws[3:0] == 4'd0) rare_miss[slot_draws[7:4]] = 1'b0;
        valid[k] = (slot_draws[13:8] != 6'd0);
        vector = {r1[63:48] | r1[47:32], r1[31:16], rare_miss, {CLASS_QUERIES{1'b1}}};
      end else begin
        longint unsigned r2 = random64();
        valid[k] = (draws[16*k +: 2] != 2'd0);
        case (draws[16*k+2 +: 2])
          2'd0: vector = r1 & r2;
          2'd1: vector = r1;
          2'd2: vector = r1 | r2;
          default: vector = '1;
        endcase
      end
      vectors[QUERIES*k +: QUERIES] = valid[k] ? vector : '0;
    end
    last = (draws[63:61] == 3'd0);
  endfunction

  // count a beat and queue its match beat
  function automatic void model_beat(logic [SLOTS-1:0] valid, logic [SLOTS*QUERIES-1:0] vectors, logic last);
    beat_t beat;
    match_t final_bits [SLOTS];
    int crossed;
    beat.kind = MATCH_BEAT;
    beat.index = 0;
    beat.data = '0;
    beat.keep = '0;
    beat.user = 1'b0;
    beat.last = last;
    for (int k = 0; k < SLOTS; k++) begin
      final_bits[k] = vectors[QUERIES*k +: QUERIES] & active_mask;
      beat.data[SLOT_OUT_BITS*k +: QUERIES] = final_bits[k];
      beat.keep[KEEP_SLOT_BITS*k +: KEEP_SLOT_BITS] = {KEEP_SLOT_BITS{valid[k]}};
    end
    crossed = 0;
    for (int q = 0; q < QUERIES; q++) begin
      longint unsigned count = (counts[q] + 64'(final_bits[0][q]) + 64'(final_bits[1][q]) + 64'(final_bits[2][q])
                                + 64'(final_bits[3][q])) & COUNTER_MASK;
      if ((count ^ counts[q]) >= CARRY_COUNT) crossed++;
      counts[q] = count;
    end
    if (crossed != 0) begin
      crossings++;
      crossing_queries = crossed;
    end
    expected.push_back(beat);
  endfunction

  // queue the counter packet and clear the model if asked
  function automatic void model_counters(bit clear);
    for (int j = 0; j < COUNTER_BEATS; j++) begin
      beat_t beat;
      beat.kind = COUNTER_BEAT;
      beat.index = j;
      beat.data = '0;
      for (int i = 0; i < 4; i++) beat.data[COUNTER_LANE_BITS*i +: COUNTER_BITS] = COUNTER_BITS'(counts[4*j + i]);
      beat.keep = '1;
      beat.user = 1'b1;
      beat.last = (j == COUNTER_BEATS - 1);
      expected.push_back(beat);
    end
    if (clear) begin
      foreach (counts[q]) counts[q] = 0;
    end
  endfunction

  function automatic void model_status(beat_kind_t kind, match_t mask, logic [MACROS-1:0] fail_flags,
                                       logic [15:0] cycles, logic ran);
    beat_t beat;
    beat.kind = kind;
    beat.index = 0;
    beat.data = '0;
    beat.data[QUERIES-1:0] = mask;
    beat.data[STATUS_FAIL_LSB +: MACROS] = fail_flags;
    beat.data[STATUS_BIST_CYCLES_LSB +: 16] = cycles;
    beat.data[STATUS_SWAP_STALL_LSB +: 16] = swap_stall;
    beat.data[STATUS_MALFORMED_LSB +: 16] = malformed_slots;
    beat.data[STATUS_REJECTED_LSB +: 16] = rejected_commands;
    beat.data[STATUS_QUERIES_LSB +: 8] = 8'(QUERIES);
    beat.data[STATUS_BIST_RAN_BIT] = ran;
    beat.keep = '1;
    beat.user = 1'b1;
    beat.last = 1'b1;
    expected.push_back(beat);
  endfunction

  function automatic string beat_name(beat_t beat);
    case (beat.kind)
      MATCH_BEAT: return "match beat";
      COUNTER_BEAT: return $sformatf("counter beat %0d", beat.index);
      STATUS_BEAT: return "status beat";
      default: return "BIST status beat";
    endcase
  endfunction

  // compare one m_axis handshake with the model
  task automatic check_output();
    beat_t beat;
    if (expected.size() == 0) fail("m_axis beat handshaked with none expected");
    beat = expected.pop_front();
    if (m_axis_tuser !== beat.user || m_axis_tlast !== beat.last || m_axis_tkeep !== beat.keep)
      fail($sformatf("%s: tuser %b tlast %b tkeep %h, expected %b %b %h", beat_name(beat), m_axis_tuser, m_axis_tlast,
                     m_axis_tkeep, beat.user, beat.last, beat.keep));
    if (m_axis_tdata !== beat.data) begin
      for (int i = 0; i < 4; i++) begin
        if (m_axis_tdata[COUNTER_LANE_BITS*i +: COUNTER_LANE_BITS] !== beat.data[COUNTER_LANE_BITS*i +: COUNTER_LANE_BITS])
          $display("[edge %0d] %s: word %0d is %h, expected %h", edge_number, beat_name(beat), i,
                   m_axis_tdata[COUNTER_LANE_BITS*i +: COUNTER_LANE_BITS], beat.data[COUNTER_LANE_BITS*i +: COUNTER_LANE_BITS]);
      end
      fail($sformatf("%s: tdata differs from the model", beat_name(beat)));
    end
    beats_checked++;
  endtask

  // stand in for the ingress, the lanes, the decoder and the sequencer
  // Every input of the collector is a register here, as it is in the top, and
  // each decision reads the values from before the edge.
  always @(posedge clk) begin
    bit accept_tuple;
    bit accept_command;
    bit mask_due;
    logic [SLOTS-1:0] beat_valid;
    logic [SLOTS*QUERIES-1:0] beat_vectors;
    logic beat_last;
    logic [MACROS-1:0] fail_flags;
    logic [15:0] cycles;

    edge_number++;
    if (edge_number > edge_limit) fail($sformatf("watchdog: run passed %0d edges", edge_limit));

    if (!rst_n || !armed) begin
      if (edge_random == 0) edge_random = seed * 64'hbf58476d1ce4e5b9 + 64'd2;
      foreach (counts[q]) counts[q] = 0;
      active_mask = '0;
      expected.delete();
      bist_fail <= '0;
      bist_cycles <= '0;
      bist_ran <= 1'b0;
      tuple_last <= 1'b0;
      staging_mask <= '0;
      stall_left = 0;
      commands_taken = command_number;
      masks_loaded = mask_number;
      credits <= '0;
      tuple_beat <= 1'b0;
      match_valid <= '0;
      match_vector <= '0;
      read_counters <= 1'b0;
      read_clear <= 1'b0;
      read_status <= 1'b0;
      mask_load <= 1'b0;
      mask_clear <= 1'b0;
      status_request <= 1'b0;
      m_axis_tready <= 1'b1;
      for (int i = 0; i < MATCH_DELAY; i++) begin
        pipe_valid[i] <= '0;
        pipe_vector[i] <= '0;
      end
      stopped = 1'b0;
      command_stage = NO_COMMAND;
      status_waiting = 1'b0;
      bist_countdown = 0;
      holding = 1'b0;
      idle_edges = 0;
    end else begin
      idle_edges++;

      // check the output beat and the hold rule
      if (holding) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held.data || m_axis_tkeep !== held.keep
            || m_axis_tuser !== held.user || m_axis_tlast !== held.last)
          fail("m_axis beat changed while m_axis_tready was low");
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        check_output();
        idle_edges = 0;
      end
      holding = (m_axis_tvalid === 1'b1) && !m_axis_tready;
      held.data = m_axis_tdata;
      held.keep = m_axis_tkeep;
      held.user = m_axis_tuser;
      held.last = m_axis_tlast;

      // check credit use
      if (credit_take && credits >= CREDITS) fail("credit_take with no free credit");
      if (credit_return && credits == 0 && !credit_take) fail("credit_return with no credit out");
      if (credit_take) takes_since_command++;

      // choose this edge's acceptance with the state from before it
      accept_tuple = (beats_sent < send_total) && !(hold_at_crossing && crossings != crossing_mark)
                     && !stopped && (credits < CREDITS)
                     && (gap_percent == 0 || random_below(100) >= gap_percent);
      accept_command = !accept_tuple && (beats_sent == send_total) && (commands_taken != command_number) && !stopped
                       && (credits < CREDITS);
      mask_due = (masks_loaded != mask_number) && !stopped && (edge_number - last_accept_edge > MASK_SETTLE_EDGES);

      // end a stopping command
      if (status_queued) begin
        if (!status_waiting && running_command != READ_STATUS) fail("status_queued with no status beat pending");
        status_waiting = 1'b0;
      end
      if (readback_done) begin
        if (!stopped || status_waiting) fail("readback_done with no packet pending");
        if (takes_since_command != packet_beats)
          fail($sformatf("readback_done after %0d credits taken, %0d beats in the packet",
                         takes_since_command, packet_beats));
        stopped = 1'b0;
        commands_done++;
        idle_edges = 0;
        running_command = NO_COMMAND;
      end

      // count credits as the ingress does
      credits <= credits + 4'(accept_tuple) + 4'(credit_take) - 4'(credit_return);

      // move tuples through the lanes
      beat_valid = '0;
      beat_vectors = '0;
      beat_last = tuple_last;
      if (accept_tuple) begin
        make_beat(beat_valid, beat_vectors, beat_last);
        model_beat(beat_valid, beat_vectors, beat_last);
        beats_sent++;
        last_accept_edge = edge_number;
        idle_edges = 0;
        if (beats_sent % PROGRESS_BEATS == 0)
          $display("[edge %0d] %s: %0d beats sent, %0d beats checked", edge_number, test_name, beats_sent, beats_checked);
      end
      tuple_beat <= accept_tuple;
      pipe_valid[0] <= beat_valid;
      pipe_vector[0] <= beat_vectors;
      for (int i = 1; i < MATCH_DELAY; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_vector[i] <= pipe_vector[i-1];
      end
      match_valid <= pipe_valid[MATCH_DELAY-1];
      match_vector <= pipe_vector[MATCH_DELAY-1];

      // decode a stopping command one edge after the ingress takes it
      read_counters <= (command_stage == READ_COUNTERS) || (command_stage == READ_CLEAR);
      read_clear <= (command_stage == READ_CLEAR);
      read_status <= (command_stage == READ_STATUS);
      if (command_stage == RUN_BIST) bist_countdown = BIST_EDGES;
      command_stage = NO_COMMAND;
      if (accept_command) begin
        tuple_last <= random_below(2) != 0;
        command_stage = command_request;
        running_command = command_request;
        stopped = 1'b1;
        takes_since_command = 0;
        idle_edges = 0;
        case (command_request)
          READ_COUNTERS: begin
            packet_beats = COUNTER_BEATS;
            model_counters(1'b0);
          end
          READ_CLEAR: begin
            packet_beats = COUNTER_BEATS;
            model_counters(1'b1);
          end
          READ_STATUS: begin
            packet_beats = 1;
            model_status(STATUS_BEAT, active_mask, bist_fail, bist_cycles, bist_ran);
          end
          default: packet_beats = 1;
        endcase
        commands_taken++;
      end else if (accept_tuple) begin
        tuple_last <= beat_last;
      end

      // end the BIST run as the sequencer does
      mask_clear <= 1'b0;
      status_request <= 1'b0;
      if (bist_countdown > 0) begin
        bist_countdown--;
        if (bist_countdown == 0) begin
          fail_flags = MACROS'({random64(), random64()});
          cycles = 16'(random64());
          mask_clear <= 1'b1;
          status_request <= 1'b1;
          bist_fail <= fail_flags;
          bist_cycles <= cycles;
          bist_ran <= 1'b1;
          status_waiting = 1'b1;
          active_mask = '0;
          model_status(BIST_STATUS_BEAT, '0, fail_flags, cycles, 1'b1);
        end
      end

      // load the active mask as a swap ends
      mask_load <= mask_due;
      if (mask_due) begin
        staging_mask <= mask_next;
        active_mask = mask_next;
        masks_loaded++;
      end

      // stall m_axis now and then
      if (stall_left > 0) begin
        stall_left--;
      end else if (stall_per_mille != 0 && random_below(1000) < stall_per_mille) begin
        stall_left = 1 + random_below(stall_longest);
      end
      m_axis_tready <= (stall_left == 0);

      if (idle_edges > PROGRESS_LIMIT && (expected.size() > 0 || stopped || beats_sent < send_total))
        fail($sformatf("no progress for %0d edges, %0d beats expected, %s pending", PROGRESS_LIMIT,
                       expected.size(), stopped ? running_command.name() : "nothing"));
    end
  end

  // test program steps
  task automatic reset_block();
    armed = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    repeat (START_EDGES) @(negedge clk);
    armed = 1'b1;
    @(negedge clk);
  endtask

  task automatic set_status_inputs();
    swap_stall = 16'(program64());
    malformed_slots = 16'(program64());
    rejected_commands = 16'(program64());
  endtask

  task automatic stream(int beats);
    send_total += 64'(beats);
    while (beats_sent < send_total) @(negedge clk);
  endtask

  // stream until a beat carries a count past a multiple of 2^24
  // The beat is the last before the next command, so the readback begins
  // while that carry is still on its way into the upper counter bits.
  task automatic stream_to_crossing(int limit);
    crossing_mark = crossings;
    hold_at_crossing = 1'b1;
    send_total += 64'(limit);
    while (crossings == crossing_mark && beats_sent < send_total) @(negedge clk);
    if (crossings == crossing_mark) fail($sformatf("no count passed a multiple of 2^24 in %0d beats", limit));
    send_total = beats_sent;
    hold_at_crossing = 1'b0;
  endtask

  task automatic command(command_t which);
    int done_before = commands_done;
    command_request = which;
    command_number++;
    while (commands_done == done_before) @(negedge clk);
  endtask

  task automatic load_mask(match_t mask);
    mask_next = mask;
    mask_number++;
    while (masks_loaded != mask_number) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  task automatic drain();
    while (expected.size() > 0 || stopped) @(negedge clk);
    repeat (MATCH_DELAY + 4) @(negedge clk);
    if (expected.size() > 0) fail("beats left in the model after the drain");
    if (credits != 0) fail($sformatf("%0d credits still out after the drain", credits));
  endtask

  function automatic int queries_past(longint unsigned limit);
    int count = 0;
    foreach (counts[q]) if (counts[q] >= limit) count++;
    return count;
  endfunction

  function automatic longint unsigned largest_count();
    longint unsigned largest = 0;
    foreach (counts[q]) if (counts[q] > largest) largest = counts[q];
    return largest;
  endfunction

  // carry run: counts pass 2^24, four times on the last beat before a read
  task automatic test_carry();
    edge_limit = 64'(CARRY_BEATS) * 11 / 10 + 100_000;
    pattern = PATTERN_CARRY;
    gap_percent = 0;
    stall_per_mille = 1;
    stall_longest = 12;
    reset_block();
    set_status_inputs();
    load_mask(CARRY_MASK);

    stream(CARRY_FIRST_READ);
    $display("[edge %0d] carry: read below 2^24, largest count %0d", edge_number, largest_count());
    if (queries_past(CARRY_COUNT) != 0) fail("a count passed 2^24 before the first read");
    command(READ_COUNTERS);

    for (int i = 0; i < CROSSING_READS; i++) begin
      stream_to_crossing(CROSSING_LIMIT);
      $display("[edge %0d] carry: beat %0d took %0d queries past 2^24, read at the next edge", edge_number,
               beats_sent, crossing_queries);
      command(READ_COUNTERS);
    end

    stream(CARRY_BEATS - int'(beats_sent));
    $display("[edge %0d] carry: %0d queries past 2^24, largest count %0d", edge_number,
             queries_past(CARRY_COUNT), largest_count());
    if (queries_past(CARRY_COUNT) < CARRY_QUERIES_PAST)
      fail($sformatf("only %0d queries passed 2^24", queries_past(CARRY_COUNT)));
    command(READ_COUNTERS);
    command(READ_CLEAR);
    $display("[edge %0d] carry: counters read and cleared", edge_number);

    stream(CARRY_TAIL_BEATS);
    command(READ_COUNTERS);
    command(READ_STATUS);
    drain();
    $display("[edge %0d] carry: counts after the clear read back, %0d beats checked", edge_number, beats_checked);
  endtask

  // traffic run: random beats, stalls, reads, masks, BIST ends and resets
  task automatic test_traffic();
    edge_limit = 64'(TRAFFIC_BEATS) * 8 + 200_000;
    pattern = PATTERN_TRAFFIC;
    reset_block();
    set_status_inputs();
    command(READ_STATUS);
    load_mask(match_t'(program64()));

    while (beats_sent < TRAFFIC_BEATS) begin
      int action = program_below(100);
      gap_percent = program_below(3) * 30;
      stall_per_mille = program_below(4) * 40;
      stall_longest = 1 + program_below(40);
      if (action < 55) begin
        stream(1 + program_below(3000));
      end else if (action < 70) begin
        command(READ_COUNTERS);
      end else if (action < 80) begin
        command(READ_CLEAR);
      end else if (action < 87) begin
        set_status_inputs();
        command(READ_STATUS);
      end else if (action < 94) begin
        load_mask(program_below(4) == 0 ? '1 : match_t'(program64()));
      end else if (action < 99) begin
        command(RUN_BIST);
        command(READ_STATUS);
        load_mask(match_t'(program64()));
      end else begin
        drain();
        reset_block();
        command(READ_COUNTERS);
        command(READ_STATUS);
        load_mask(match_t'(program64()));
      end
    end
    command(READ_COUNTERS);
    drain();
    $display("[edge %0d] traffic: %0d commands completed", edge_number, commands_done);
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    armed = 1'b0;
    edge_limit = 1_000_000;
    send_total = 0;
    gap_percent = 0;
    stall_per_mille = 0;
    stall_longest = 1;
    command_request = NO_COMMAND;
    command_number = 0;
    mask_number = 0;
    hold_at_crossing = 1'b0;
    crossing_mark = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "carry";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = PERIOD_NS;
    program_random = seed * 64'h9e3779b97f4a7c15 + 64'd1;
    $display("collector bench: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    if (period_ns < PERIOD_NS * (1.0 - PERIOD_TOLERANCE) || period_ns > PERIOD_NS * (1.0 + PERIOD_TOLERANCE))
      fail($sformatf("period %0.3f ns asked, this bench runs at %0.3f ns only", period_ns, PERIOD_NS));

    case (test_name)
      "carry": test_carry();
      "traffic": test_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[edge %0d] %s: %0d beats sent, %0d beats checked", edge_number, test_name, beats_sent, beats_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
