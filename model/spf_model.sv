// Pauraque-SPF reference model

package spf_model_pkg;

  import spf_pkg::*;

  typedef struct {
    bit [IN_DATA_BITS-1:0] data;
    bit [IN_DATA_BITS/8-1:0] keep;
    bit user;
    bit last;
  } in_beat_t;

  typedef struct {
    bit [OUT_DATA_BITS-1:0] data;
    bit [OUT_DATA_BITS/8-1:0] keep;
    bit user;
    bit last;
    bit is_match;
    bit is_bist_status;
    bit takes_bist_cycles;
  } out_beat_t;

  // status beat field positions
  localparam int STATUS_FAIL_LSB = 64;
  localparam int STATUS_BIST_CYCLES_LSB = 128;
  localparam int STATUS_SWAP_STALL_LSB = 144;
  localparam int STATUS_MALFORMED_LSB = 160;
  localparam int STATUS_REJECTED_LSB = 176;
  localparam int STATUS_QUERIES_LSB = 192;
  localparam int STATUS_BIST_RAN_BIT = 200;

  class spf_model;

    // staging set
    bit [ACCEPT_BITS-1:0] stage_accept[COLUMNS][ROWS];
    bit [EDGE_BITS-1:0] stage_edge[COLUMNS][ROWS];
    bit [OFFSET_BITS-1:0] stage_lo[COLUMNS][QUERIES];
    bit [OFFSET_BITS-1:0] stage_hi[COLUMNS][QUERIES];
    bit [QUERIES-1:0] stage_mask;
    bit stage_accept_known[COLUMNS][ROWS];
    bit stage_edge_known[COLUMNS][ROWS];
    bit stage_bounds_known[QUERIES];

    // active set
    bit [ACCEPT_BITS-1:0] accept[COLUMNS][ROWS];
    bit [EDGE_BITS-1:0] edges[COLUMNS][ROWS];
    bit [OFFSET_BITS-1:0] lo[COLUMNS][QUERIES];
    bit [OFFSET_BITS-1:0] hi[COLUMNS][QUERIES];
    bit [QUERIES-1:0] mask;
    bit accept_known[COLUMNS][ROWS];
    bit edge_known[COLUMNS][ROWS];
    bit bounds_known[QUERIES];

    // counters and status
    bit [COUNTER_BITS-1:0] counters[QUERIES];
    bit [MACROS-1:0] bist_fail;
    bit [15:0] bist_cycles;
    bit [15:0] swap_stall;
    bit [15:0] malformed_slots;
    bit [15:0] rejected_commands;
    bit bist_ran;

    // memories that the simulation models make faulty
    bit [MACROS-1:0] faulty;

    // expected m_axis beats, oldest first
    out_beat_t expected[$];

    // staging writes in acceptance order, for reset in mid-write
    int unsigned write_history[$];

    // outcome of the last beat
    bit last_rejected;
    bit last_stops;
    int unsigned unknown_reads;
    int unsigned tuples_seen;
    int unsigned matches_seen;

    function new();
      faulty = '0;
      forget_memories();
      reset();
    endfunction

    // reset state
    function void reset();
      stage_mask = '0;
      mask = '0;
      foreach (counters[q]) counters[q] = '0;
      bist_fail = '0;
      bist_cycles = '0;
      swap_stall = '0;
      malformed_slots = '0;
      rejected_commands = '0;
      bist_ran = 1'b0;
      expected.delete();
      write_history.delete();
    endfunction

    // unknown memory contents
    function void forget_staging();
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          stage_accept_known[c][r] = 1'b0;
          stage_edge_known[c][r] = 1'b0;
        end
      end
      for (int q = 0; q < QUERIES; q++) stage_bounds_known[q] = 1'b0;
    endfunction

    function void forget_active_matrices();
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          accept_known[c][r] = 1'b0;
          edge_known[c][r] = 1'b0;
        end
      end
    endfunction

    function void forget_active();
      forget_active_matrices();
      for (int q = 0; q < QUERIES; q++) bounds_known[q] = 1'b0;
    endfunction

    function void forget_memories();
      forget_staging();
      forget_active();
    endfunction

    // Mark the last count staging writes unknown. A write accepted shortly
    // before reset may or may not have reached its memory.
    function void forget_recent_writes(int count);
      for (int i = 0; i < count && write_history.size() > 0; i++) begin
        int unsigned entry;
        int unsigned kind;
        int unsigned column;
        int unsigned index;
        entry = write_history.pop_back();
        kind = entry >> 16;
        column = (entry >> 8) & 8'hff;
        index = entry & 8'hff;
        case (kind)
          1: stage_accept_known[column][index] = 1'b0;
          2: stage_edge_known[column][index] = 1'b0;
          3: stage_bounds_known[index] = 1'b0;
          default: ;
        endcase
      end
    endfunction

    // column formula
    function bit [QUERIES-1:0] column_result(int column, bit [CODE_BITS-1:0] code);
      bit [BUCKET_BITS-1:0] bucket;
      bit [OFFSET_BITS-1:0] offset;
      bit [QUERIES-1:0] result;
      bucket = code[CODE_BITS-1:OFFSET_BITS];
      offset = code[OFFSET_BITS-1:0];
      for (int q = 0; q < QUERIES; q++) begin
        bit a;
        bit l;
        bit u;
        a = accept[column][bucket][q];
        l = edges[column][bucket][q];
        u = edges[column][bucket][QUERIES+q];
        result[q] = a | ((l | u) & (!l | (offset >= lo[column][q])) & (!u | (offset <= hi[column][q])));
      end
      return result;
    endfunction

    function bit [QUERIES-1:0] match_tuple(bit [TUPLE_BITS-1:0] tuple);
      bit [QUERIES-1:0] result;
      result = mask;
      if (result == '0) return result;
      for (int q = 0; q < QUERIES; q++) begin
        if (mask[q] && !bounds_known[q]) unknown_reads++;
      end
      for (int c = 0; c < COLUMNS; c++) begin
        bit [CODE_BITS-1:0] code;
        code = tuple[CODE_BITS*c +: CODE_BITS];
        if (!accept_known[c][code[19:12]] || !edge_known[c][code[19:12]]) unknown_reads++;
        result &= column_result(c, code);
      end
      return result;
    endfunction

    // status word
    function bit [OUT_DATA_BITS-1:0] status_word();
      bit [OUT_DATA_BITS-1:0] word;
      word = '0;
      word[QUERIES-1:0] = mask;
      word[STATUS_FAIL_LSB +: MACROS] = bist_fail;
      word[STATUS_BIST_CYCLES_LSB +: 16] = bist_cycles;
      word[STATUS_SWAP_STALL_LSB +: 16] = swap_stall;
      word[STATUS_MALFORMED_LSB +: 16] = malformed_slots;
      word[STATUS_REJECTED_LSB +: 16] = rejected_commands;
      word[STATUS_QUERIES_LSB +: 8] = 8'(QUERIES);
      word[STATUS_BIST_RAN_BIT] = bist_ran;
      return word;
    endfunction

    function void push_status(bit from_bist);
      out_beat_t beat;
      beat.data = status_word();
      beat.keep = '1;
      beat.user = 1'b1;
      beat.last = 1'b1;
      beat.is_match = 1'b0;
      beat.is_bist_status = from_bist;
      beat.takes_bist_cycles = 1'b1;
      expected.push_back(beat);
    endfunction

    function void push_counters(bit clear);
      for (int j = 0; j < COUNTER_BEATS; j++) begin
        out_beat_t beat;
        beat.data = '0;
        for (int i = 0; i < 4; i++) begin
          beat.data[64*i +: COUNTER_BITS] = counters[4*j+i];
        end
        beat.keep = '1;
        beat.user = 1'b1;
        beat.last = (j == COUNTER_BEATS - 1);
        beat.is_match = 1'b0;
        beat.is_bist_status = 1'b0;
        beat.takes_bist_cycles = 1'b0;
        expected.push_back(beat);
      end
      if (clear) begin
        foreach (counters[q]) counters[q] = '0;
      end
    endfunction

    function void count_rejected();
      last_rejected = 1'b1;
      if (rejected_commands != 16'hffff) rejected_commands++;
    endfunction

    // tuple beat
    function void tuple_beat(in_beat_t beat);
      out_beat_t result;
      result.data = '0;
      result.keep = '0;
      result.user = 1'b0;
      result.last = beat.last;
      result.is_match = 1'b1;
      result.is_bist_status = 1'b0;
      result.takes_bist_cycles = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        bit [15:0] slot_keep;
        slot_keep = beat.keep[16*k +: 16];
        if (slot_keep == 16'hffff) begin
          bit [QUERIES-1:0] bits;
          bits = match_tuple(beat.data[SLOT_IN_BITS*k +: TUPLE_BITS]);
          result.data[SLOT_OUT_BITS*k +: QUERIES] = bits;
          result.keep[8*k +: 8] = 8'hff;
          tuples_seen++;
          for (int q = 0; q < QUERIES; q++) begin
            if (bits[q]) begin
              counters[q] = counters[q] + 1'b1;
              matches_seen++;
            end
          end
        end else if (slot_keep != 16'h0000) begin
          if (malformed_slots != 16'hffff) malformed_slots++;
        end
      end
      expected.push_back(result);
    endfunction

    // command beat
    function void command_beat(in_beat_t beat);
      bit [7:0] opcode;
      bit [7:0] index;
      bit [2:0] column;
      bit clear;
      bit [255:0] payload;
      opcode = beat.data[7:0];
      index = beat.data[15:8];
      column = beat.data[18:16];
      clear = beat.data[24];
      payload = beat.data[511:256];
      case (opcode)
        OP_STAGE_ACCEPT: begin
          if (column >= COLUMNS) begin
            count_rejected();
          end else begin
            stage_accept[column][index] = payload[ACCEPT_BITS-1:0];
            stage_accept_known[column][index] = 1'b1;
            write_history.push_back((1 << 16) | (column << 8) | index);
          end
        end
        OP_STAGE_EDGE: begin
          if (column >= COLUMNS) begin
            count_rejected();
          end else begin
            stage_edge[column][index] = payload[EDGE_BITS-1:0];
            stage_edge_known[column][index] = 1'b1;
            write_history.push_back((2 << 16) | (column << 8) | index);
          end
        end
        OP_STAGE_BOUNDS: begin
          if (index >= QUERIES) begin
            count_rejected();
          end else begin
            for (int c = 0; c < COLUMNS; c++) begin
              stage_lo[c][index] = payload[24*c +: 12];
              stage_hi[c][index] = payload[24*c+12 +: 12];
            end
            stage_bounds_known[index] = 1'b1;
            write_history.push_back((3 << 16) | index);
          end
        end
        OP_STAGE_MASK: begin
          stage_mask = payload[QUERIES-1:0];
        end
        OP_SWAP: begin
          last_stops = 1'b1;
          accept = stage_accept;
          edges = stage_edge;
          lo = stage_lo;
          hi = stage_hi;
          accept_known = stage_accept_known;
          edge_known = stage_edge_known;
          bounds_known = stage_bounds_known;
          mask = stage_mask;
        end
        OP_BIST: begin
          last_stops = 1'b1;
          forget_staging();
          forget_active_matrices();
          mask = '0;
          bist_fail = faulty;
          bist_cycles = '0;
          bist_ran = 1'b1;
          push_status(1'b1);
        end
        OP_READ_COUNTERS: begin
          last_stops = 1'b1;
          push_counters(clear);
        end
        OP_READ_STATUS: begin
          last_stops = 1'b1;
          push_status(1'b0);
        end
        default: count_rejected();
      endcase
    endfunction

    // accepted s_axis beat
    function void accept_beat(in_beat_t beat);
      last_rejected = 1'b0;
      last_stops = 1'b0;
      if (beat.user) command_beat(beat);
      else tuple_beat(beat);
    endfunction

  endclass

endpackage
