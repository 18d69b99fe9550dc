// Pauraque-SPF top-level testbench

`timescale 1ns/1ps

module spf_tb;

  import spf_pkg::*;
  import spf_model_pkg::*;
  import spf_stimulus_pkg::*;

  localparam int LATENCY_LIMIT = 7;
  localparam int LATENCY_EMPTY_QUEUE = 6;
  localparam int SWAP_STALL_LIMIT = 350;
  localparam int SWAP_STALL_EDGES = 260;
  localparam int BIST_CYCLES_LIMIT = 16000;
  localparam int BIST_QUEUE_EDGES = 7716;
  localparam int BIST_HANDSHAKE_EDGES = 7718;
  localparam int RESET_EDGES_MIN = 16;
  localparam int READY_EDGE = 5;
  localparam int STAGE_SETTLE_EDGES = 16;

  // ports
  logic clk;
  logic rst_n;
  logic [IN_DATA_BITS-1:0] s_axis_tdata;
  logic [IN_DATA_BITS/8-1:0] s_axis_tkeep;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [OUT_DATA_BITS-1:0] m_axis_tdata;
  logic [OUT_DATA_BITS/8-1:0] m_axis_tkeep;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  spf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  spf_model model;
  spf_query_set queries;
  spf_query_set previous_queries;
  string test_name;
  int unsigned seed;
  real period_ns;
  longint unsigned watchdog_edges;

  // edge and reset tracking
  longint unsigned edge_number;
  bit armed;
  int low_run;
  longint unsigned reset_low_edge;
  longint unsigned reset_high_edge;
  longint unsigned first_accept_after_reset;
  int resets_seen;

  // beat timing beside the model queue
  typedef struct {
    longint unsigned accept_edge;
    longint unsigned low_stamp;
    bit is_match;
  } timing_t;
  timing_t timing[$];
  longint unsigned ready_low_edges;
  bit handshake_last_edge;

  // m_axis hold rule
  bit hold_pending;
  bit [OUT_DATA_BITS-1:0] hold_data;
  bit [OUT_DATA_BITS/8-1:0] hold_keep;
  bit hold_user;
  bit hold_last;

  // stopping commands
  bit stop_pending;
  bit [7:0] stop_opcode;
  longint unsigned stop_edge;
  int stop_low;
  bit stop_clean;
  longint unsigned last_stop_release;
  longint unsigned bist_edge;
  longint unsigned bist_release_edge;
  bit bist_seen_status;
  int bist_field;
  bit [15:0] seen_bist_cycles;
  longint unsigned stage_write_edges[$];

  bit staging_ok;

  // figures
  int worst_latency;
  int latency_beats;
  int worst_swap_stall;
  int worst_bist_cycles;
  int swaps_done;
  int bists_done;
  bit exact_latency;
  real tuples_per_cycle;
  bit throughput_measured;

  // traffic counters
  longint unsigned tuple_beats_accepted;
  longint unsigned commands_accepted;
  longint unsigned beats_delivered;
  longint unsigned readback_beats_delivered;
  longint unsigned last_tuple_edge;
  longint unsigned accepts_in_window;

  // m_axis_tready pattern
  int ready_percent;
  bit ready_script[$];

  // per-edge trace from +trace_from=EDGE
  longint unsigned trace_from;

  // stop flag for background senders
  bit sender_stop;
  bit sender_busy;

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.74;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // failure
  task automatic fail(string message);
    $display("[edge %0d] MISMATCH %s", edge_number, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // reset may not see a handshake
  property no_handshake_in_reset;
    @(posedge clk) !rst_n |-> !(s_axis_tvalid && s_axis_tready);
  endproperty

  assert_no_handshake_in_reset: assert property (no_handshake_in_reset)
    else begin
      $display("[edge %0d] MISMATCH s_axis handshake at an edge that samples rst_n low", edge_number);
      $display("BENCH FAIL");
      $error("s_axis handshake at an edge that samples rst_n low");
    end

  // compare an m_axis beat with the model
  task automatic check_output();
    out_beat_t expect_beat;
    timing_t record;
    bit [OUT_DATA_BITS-1:0] seen;
    if (model.expected.size() == 0) fail("m_axis beat handshaked with none expected");
    expect_beat = model.expected.pop_front();
    record = timing.pop_front();
    seen = m_axis_tdata;

    // check the BIST duration
    // With m_axis_tready high from the command on, the status beat enters
    // the queue and leaves at fixed edges. A stall can only delay both.
    if (expect_beat.is_bist_status) begin
      int figure;
      bit clean;
      figure = int'(edge_number - bist_edge);
      clean = (record.low_stamp == ready_low_edges);
      bist_field = int'(seen[STATUS_BIST_CYCLES_LSB +: 16]);
      bist_seen_status = 1'b1;
      expect_beat.data[STATUS_BIST_CYCLES_LSB +: 16] = seen[STATUS_BIST_CYCLES_LSB +: 16];
      seen_bist_cycles = seen[STATUS_BIST_CYCLES_LSB +: 16];
      $display("[edge %0d] BIST status beat: bist_cycles %0d, %0d edges from the command to the handshake, bist_fail %h",
               edge_number, bist_field, figure, seen[STATUS_FAIL_LSB +: MACROS]);
      if (clean && bist_field != BIST_QUEUE_EDGES)
        fail($sformatf("bist_cycles %0d with m_axis_tready high, %0d expected", bist_field, BIST_QUEUE_EDGES));
      if (clean && figure != BIST_HANDSHAKE_EDGES)
        fail($sformatf("BIST status beat handshaked %0d edges after the command, %0d expected", figure, BIST_HANDSHAKE_EDGES));
      if (bist_field < BIST_QUEUE_EDGES) fail($sformatf("bist_cycles %0d is below %0d", bist_field, BIST_QUEUE_EDGES));
      if (bist_field > figure) fail($sformatf("bist_cycles %0d exceeds the %0d edges to the handshake", bist_field, figure));
      if (figure > BIST_CYCLES_LIMIT) fail($sformatf("BIST took %0d cycles", figure));
      if (bist_release_edge != 0 && bist_release_edge <= bist_edge + longint'(bist_field))
        fail($sformatf("s_axis_tready rose at edge %0d before the status beat entered the queue (edge %0d)", bist_release_edge, bist_edge + bist_field));
      if (record.low_stamp == ready_low_edges && figure > worst_bist_cycles) worst_bist_cycles = figure;
      bists_done++;
    end else if (expect_beat.takes_bist_cycles) begin
      expect_beat.data[STATUS_BIST_CYCLES_LSB +: 16] = seen_bist_cycles;
    end

    // compare fields
    if (seen !== expect_beat.data || m_axis_tkeep !== expect_beat.keep || m_axis_tuser !== expect_beat.user || m_axis_tlast !== expect_beat.last) begin
      $display("  beat %0d (%s, accepted at edge %0d)", beats_delivered, expect_beat.is_match ? "match" : "readback", record.accept_edge);
      $display("  expected tuser %b tlast %b tkeep %h", expect_beat.user, expect_beat.last, expect_beat.keep);
      $display("  seen     tuser %b tlast %b tkeep %h", m_axis_tuser, m_axis_tlast, m_axis_tkeep);
      for (int k = 0; k < SLOTS; k++) begin
        if (seen[64*k +: 64] !== expect_beat.data[64*k +: 64])
          $display("  word %0d expected %h seen %h", k, expect_beat.data[64*k +: 64], seen[64*k +: 64]);
      end
      fail("m_axis beat differs from the model");
    end

    // latency of match beats
    if (expect_beat.is_match && record.low_stamp == ready_low_edges) begin
      int latency;
      latency = int'(edge_number - record.accept_edge);
      latency_beats++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_LIMIT) fail($sformatf("match beat took %0d cycles with m_axis_tready high", latency));
      if (exact_latency && latency != LATENCY_EMPTY_QUEUE)
        fail($sformatf("match beat took %0d cycles through an empty queue, %0d expected", latency, LATENCY_EMPTY_QUEUE));
    end
    beats_delivered++;
    if (!expect_beat.is_match) readback_beats_delivered++;
  endtask

  // take an accepted s_axis beat into the model
  task automatic accept_input();
    in_beat_t beat;
    int queued_before;
    beat.data = s_axis_tdata;
    beat.keep = s_axis_tkeep;
    beat.user = s_axis_tuser;
    beat.last = s_axis_tlast;
    queued_before = model.expected.size();
    model.accept_beat(beat);
    if (model.unknown_reads != 0) fail("testbench filters with memory contents that it does not know");
    for (int i = queued_before; i < model.expected.size(); i++) begin
      timing_t record;
      record.accept_edge = edge_number;
      record.low_stamp = ready_low_edges - longint'(m_axis_tready !== 1'b1);
      record.is_match = model.expected[i].is_match;
      timing.push_back(record);
    end
    if (first_accept_after_reset == 0) first_accept_after_reset = edge_number;

    if (!beat.user) begin
      tuple_beats_accepted++;
      accepts_in_window++;
      last_tuple_edge = edge_number;
      if (model.expected.size() > CREDITS)
        fail($sformatf("%0d beats accepted or generated and not handshaked", model.expected.size()));
      return;
    end

    // commands
    commands_accepted++;
    if (!model.last_rejected && beat.data[7:0] inside {OP_STAGE_ACCEPT, OP_STAGE_EDGE, OP_STAGE_BOUNDS}) begin
      stage_write_edges.push_back(edge_number);
      if (stage_write_edges.size() > 64) void'(stage_write_edges.pop_front());
    end
    if (model.last_stops) begin
      stop_pending = 1'b1;
      stop_opcode = beat.data[7:0];
      stop_edge = edge_number;
      stop_low = 0;
      stop_clean = 1'b1;
      if (stop_opcode == OP_BIST) begin
        previous_queries = null;
        staging_ok = 1'b0;
        bist_edge = edge_number;
        bist_release_edge = 0;
        bist_seen_status = 1'b0;
      end

      // time the stall only with m_axis_tready high from edge H on
      if (m_axis_tready !== 1'b1) stop_clean = 1'b0;
    end
  endtask

  // end of the stall after a stopping command
  task automatic release_stop();
    stop_pending = 1'b0;
    last_stop_release = edge_number;
    case (stop_opcode)
      OP_SWAP: begin
        swaps_done++;
        model.swap_stall = 16'(stop_low);
        $display("[edge %0d] swap done, stall %0d edges", edge_number, stop_low);
        if (stop_low > SWAP_STALL_LIMIT) fail($sformatf("swap stall %0d edges", stop_low));
        if (stop_clean && stop_low != SWAP_STALL_EDGES)
          fail($sformatf("swap stall %0d edges with m_axis_tready high, %0d expected", stop_low, SWAP_STALL_EDGES));
        if (stop_clean && stop_low > worst_swap_stall) worst_swap_stall = stop_low;
      end
      OP_BIST: begin
        bist_release_edge = edge_number;
        if (bist_seen_status && bist_release_edge <= bist_edge + longint'(bist_field))
          fail("s_axis_tready rose before the BIST status beat entered the queue");
      end
      default: ;
    endcase
  endtask

  // reset at edge L
  task automatic enter_reset();
    int recent;
    recent = 0;
    foreach (stage_write_edges[i]) begin
      if (stage_write_edges[i] + STAGE_SETTLE_EDGES > edge_number) recent++;
    end
    model.forget_recent_writes(recent);
    if (stop_pending && stop_opcode == OP_SWAP) model.forget_active();
    if (stop_pending && stop_opcode == OP_BIST) model.forget_memories();
    if (recent > 0 || stop_pending) previous_queries = null;
    if (recent > 0 || (stop_pending && stop_opcode == OP_BIST)) staging_ok = 1'b0;
    if (armed && model.expected.size() > 0)
      $display("[edge %0d] reset discards %0d expected beats", edge_number, model.expected.size());
    model.reset();
    timing.delete();
    stage_write_edges.delete();
    stop_pending = 1'b0;
    seen_bist_cycles = '0;
    hold_pending = 1'b0;
    handshake_last_edge = 1'b0;
    first_accept_after_reset = 0;
    resets_seen++;
  endtask

  // checks at every edge
  task automatic monitor_edge();
    bit s_fire;
    bit m_fire;
    longint unsigned since;
    edge_number++;
    if (edge_number > watchdog_edges) fail("watchdog: run did not finish");
    if (trace_from != 0 && edge_number >= trace_from && edge_number < trace_from + 400)
      $display("[edge %0d] rst_n %b s_axis %b%b user %b m_axis %b%b user %b last %b expected %0d stop %b",
               edge_number, rst_n, s_axis_tvalid, s_axis_tready, s_axis_tuser, m_axis_tvalid, m_axis_tready,
               m_axis_tuser, m_axis_tlast, model.expected.size(), stop_pending);
    s_fire = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    m_fire = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);

    // edges that sample reset
    // The output stage is cleared from the top reset register, so a beat
    // can still be handshaked at L+1 and the model is reset after that edge.
    if (rst_n !== 1'b1) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low at an edge that samples rst_n low");
      if (s_fire) fail("s_axis handshake at an edge that samples rst_n low");
      if (!m_axis_tready) ready_low_edges++;
      if (low_run == 0) reset_low_edge = edge_number;
      if (low_run < 2) begin
        if (armed && m_fire) check_output();
        if (low_run == 1) begin
          enter_reset();
          armed = 1'b1;
        end
      end else if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is not low after edge L+1");
      end
      low_run++;
      return;
    end
    if (low_run > 0) begin
      reset_high_edge = edge_number;
      low_run = 0;
    end
    if (!armed) return;
    since = edge_number - reset_high_edge;

    // unknown control outputs
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tkeep}))
      fail($sformatf("control output unknown after reset: s_axis_tready %b m_axis_tvalid %b tuser %b tlast %b tkeep %h",
                     s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tkeep));
    if (scan_out !== '0) fail("scan_out not low while test_mode is 0");

    // ready after reset
    if (since < READY_EDGE && s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready high at edge R+%0d", since));
    if (since == READY_EDGE && s_axis_tready !== 1'b1) fail("s_axis_tready not high at edge R+5");

    // m_axis stability and spurious beats
    if (!m_axis_tready) ready_low_edges++;
    if (hold_pending) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== hold_data || m_axis_tkeep !== hold_keep || m_axis_tuser !== hold_user || m_axis_tlast !== hold_last)
        fail("m_axis beat withdrawn or changed before its handshake");
    end
    hold_pending = m_axis_tvalid && !m_axis_tready;
    hold_data = m_axis_tdata;
    hold_keep = m_axis_tkeep;
    hold_user = m_axis_tuser;
    hold_last = m_axis_tlast;
    if (m_axis_tvalid && model.expected.size() == 0) fail("m_axis_tvalid high with no beat expected");

    // stopping commands
    if (stop_pending) begin
      if (edge_number == stop_edge + 1 && s_axis_tready) fail($sformatf("s_axis_tready high in the cycle after stopping command %h", stop_opcode));
      if (!s_axis_tready) begin
        stop_low++;
        if (!m_axis_tready) stop_clean = 1'b0;
      end else begin
        release_stop();
      end
    end

    // credit rule: a beat handshaked at edge h frees its credit for edge h+2
    if (since >= READY_EDGE && !stop_pending && s_axis_tready !== 1'b1) begin
      int held;
      held = model.expected.size() + int'(handshake_last_edge);
      if (held < CREDITS) fail($sformatf("s_axis_tready low with %0d credits held", held));
    end

    if (m_fire) check_output();
    if (s_fire) accept_input();
    handshake_last_edge = m_fire;
  endtask

  always @(posedge clk) monitor_edge();

  // m_axis_tready driver
  initial begin
    m_axis_tready = 1'b1;
    forever begin
      @(negedge clk);
      if (ready_script.size() > 0) m_axis_tready = ready_script.pop_front();
      else if (ready_percent >= 100) m_axis_tready = 1'b1;
      else m_axis_tready = ($urandom_range(0, 99) < ready_percent);
    end
  end

  task automatic ready_pattern(bit level, int edges);
    repeat (edges) ready_script.push_back(level);
  endtask

  // s_axis driver
  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = random_data();
    s_axis_tkeep = {random_word(), random_word()};
    s_axis_tuser = $urandom_range(0, 1);
    s_axis_tlast = $urandom_range(0, 1);
  endtask

  // Offer a beat at the current falling edge and return at the falling
  // edge after its handshake, so that a following beat is offered in the
  // first cycle after it.
  task automatic send(in_beat_t beat);
    int waited;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat.data;
    s_axis_tkeep = beat.keep;
    s_axis_tuser = beat.user;
    s_axis_tlast = beat.last;
    waited = 0;
    forever begin
      @(posedge clk);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && rst_n === 1'b1) break;
      waited++;
      if (waited > 40000) fail("beat not accepted within 40000 edges");
    end
    @(negedge clk);
    drive_idle();
  endtask

  task automatic idle(int edges);
    drive_idle();
    repeat (edges) @(negedge clk);
  endtask

  task automatic send_all(ref in_beat_t beats[$]);
    foreach (beats[i]) send(beats[i]);
  endtask

  // commands with random ignored fields
  task automatic send_command(bit [7:0] opcode, bit clear = 1'b0);
    send(command(opcode, 8'($urandom()), 3'($urandom()), clear));
  endtask

  // tuple stream with tlast every few beats
  int beats_to_last;
  int no_range_percent;
  int load_rows;

  function automatic in_beat_t next_tuple(int empty_percent = 10, int malformed_percent = 0);
    in_beat_t beat;
    bit last;
    if (beats_to_last <= 0) beats_to_last = $urandom_range(1, 8);
    beats_to_last--;
    last = (beats_to_last == 0);
    if (previous_queries != null && $urandom_range(0, 99) < 30) beat = previous_queries.pick_beat(last, empty_percent, malformed_percent);
    else beat = queries.pick_beat(last, empty_percent, malformed_percent);
    known_rows(beat);
    return beat;
  endfunction

  // Move codes onto rows that the active set is known to hold. Tuples are
  // drawn from several query sets, and a row that no load has written
  // since reset or BIST has no expected value.
  function automatic void known_rows(ref in_beat_t beat);
    if (model.mask == '0) return;
    for (int k = 0; k < SLOTS; k++) begin
      if (beat.keep[16*k +: 16] != 16'hffff) continue;
      for (int c = 0; c < COLUMNS; c++) begin
        int at;
        int start;
        at = SLOT_IN_BITS * k + CODE_BITS * c + OFFSET_BITS;
        if (model.accept_known[c][beat.data[at +: 8]] && model.edge_known[c][beat.data[at +: 8]]) continue;
        start = $urandom_range(0, ROWS - 1);
        for (int i = 0; i < ROWS; i++) begin
          int r;
          r = (start + i) % ROWS;
          if (model.accept_known[c][r] && model.edge_known[c][r]) begin
            beat.data[at +: 8] = 8'(r);
            break;
          end
        end
      end
    end
  endfunction

  task automatic send_tuples(int count, int empty_percent = 10, int malformed_percent = 0);
    repeat (count) send(next_tuple(empty_percent, malformed_percent));
  endtask

  // tuples and staging writes mixed
  task automatic send_mixed(ref in_beat_t writes[$], input int tuple_percent);
    while (writes.size() > 0) begin
      if ($urandom_range(0, 99) < tuple_percent) send(next_tuple());
      else send(writes.pop_front());
    end
  endtask

  // wait until every expected beat is out
  task automatic drain();
    int waited;
    drive_idle();
    ready_script.delete();
    ready_percent = 100;
    waited = 0;
    while (model.expected.size() > 0 || stop_pending) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) fail($sformatf("%0d expected beats not delivered", model.expected.size()));
    end
    repeat (4) @(negedge clk);
  endtask

  // reset for a number of edges
  task automatic apply_reset(int edges);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_and_wait(int edges = 20);
    drive_idle();
    apply_reset(edges);
    repeat (READY_EDGE + 1) @(negedge clk);
    $display("[edge %0d] reset released at edge %0d", edge_number, reset_high_edge);
  endtask

  // new query set into staging, then swap
  task automatic load_set(bit [QUERIES-1:0] mask_value, int scramble_rows = 0, int overwritten = 0, bit with_mask = 1'b1);
    in_beat_t beats[$];
    previous_queries = queries.drawn ? queries : null;
    queries = new();
    queries.no_range_percent = no_range_percent;
    queries.draw(mask_value, load_rows);
    if (scramble_rows > 0) queries.scramble(scramble_rows);
    queries.stage_commands(beats, overwritten);
    if (!with_mask) void'(beats.pop_back());
    $display("[edge %0d] staging %0d writes (%0d equality, %0d narrow ranges)", edge_number, beats.size(),
             queries.equality_ranges, queries.narrow_ranges);
    send_all(beats);
    staging_ok = 1'b1;
  endtask

  task automatic swap();
    send_command(OP_SWAP);
  endtask

  function automatic bit [QUERIES-1:0] random_mask();
    bit [QUERIES-1:0] value;
    value = {random_word(), random_word()} | {random_word(), random_word()};
    return value;
  endfunction

  // progress counts
  function automatic void show_counts(string label);
    $display("[edge %0d] %s: %0d tuple beats, %0d tuples, %0d match bits counted, %0d beats delivered",
             edge_number, label, tuple_beats_accepted, model.tuples_seen, model.matches_seen, beats_delivered);
    $display("[edge %0d] %s: %0d commands, %0d readback beats, %0d swaps, %0d BIST runs, %0d resets",
             edge_number, label, commands_accepted, readback_beats_delivered, swaps_done, bists_done, resets_seen);
  endfunction

  // figures and verdict
  task automatic finish_run();
    drain();
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high after the last expected beat");
    if (latency_beats == 0 && tuple_beats_accepted > 0) fail("no match beat was timed with m_axis_tready high");
    show_counts("end");
    $display("FIGURE cycles %0d", edge_number);
    if (tuple_beats_accepted > 0) $display("FIGURE latency_cycles %0d", worst_latency);
    if (throughput_measured) $display("FIGURE tuples_per_cycle %.3f", tuples_per_cycle);
    if (worst_swap_stall >= 0) $display("FIGURE swap_stall_cycles %0d", worst_swap_stall);
    if (worst_bist_cycles >= 0) $display("FIGURE bist_cycles %0d", worst_bist_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // checked status read
  task automatic read_status();
    send_command(OP_READ_STATUS);
  endtask

  task automatic read_counters(bit clear);
    send_command(OP_READ_COUNTERS, clear);
  endtask

  `include "spf_tb_tests.svh"

  // run selection
  initial begin
    edge_number = 0;
    armed = 1'b0;
    low_run = 0;
    reset_low_edge = 0;
    reset_high_edge = 0;
    first_accept_after_reset = 0;
    resets_seen = 0;
    ready_low_edges = 0;
    handshake_last_edge = 1'b0;
    hold_pending = 1'b0;
    hold_data = '0;
    hold_keep = '0;
    hold_user = 1'b0;
    hold_last = 1'b0;
    stop_pending = 1'b0;
    stop_opcode = 8'h00;
    stop_edge = 0;
    stop_low = 0;
    stop_clean = 1'b0;
    last_stop_release = 0;
    bist_edge = 0;
    bist_release_edge = 0;
    bist_seen_status = 1'b0;
    bist_field = 0;
    seen_bist_cycles = '0;
    worst_latency = -1;
    latency_beats = 0;
    worst_swap_stall = -1;
    worst_bist_cycles = -1;
    swaps_done = 0;
    bists_done = 0;
    exact_latency = 1'b0;
    tuples_per_cycle = 0.0;
    throughput_measured = 1'b0;
    tuple_beats_accepted = 0;
    commands_accepted = 0;
    beats_delivered = 0;
    readback_beats_delivered = 0;
    last_tuple_edge = 0;
    accepts_in_window = 0;
    ready_percent = 100;
    sender_stop = 1'b0;
    sender_busy = 1'b0;
    beats_to_last = 0;
    no_range_percent = 20;
    load_rows = 48;
    staging_ok = 1'b0;
    previous_queries = null;
    watchdog_edges = 400000;

    // static inputs
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    queries = new();
    $display("spf_tb: run %s, seed %0d, period %.3f ns", test_name, seed, period_ns);

    // settle a random start state before the first reset
    repeat (3) @(negedge clk);

    case (test_name)
      "workload": test_workload();
      "swap": test_swap();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "readback": test_readback();
      "after_stop": test_after_stop();
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "reset_traffic": test_reset_traffic();
      "reset_min": test_reset_min();
      "random": test_random();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
