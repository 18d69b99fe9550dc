// Pauraque-SPF stimulus

package spf_stimulus_pkg;

  import spf_pkg::*;
  import spf_model_pkg::*;

  function automatic bit [31:0] random_word();
    return $urandom();
  endfunction

  function automatic bit [IN_DATA_BITS-1:0] random_data();
    bit [IN_DATA_BITS-1:0] data;
    for (int i = 0; i < IN_DATA_BITS / 32; i++) data[32*i +: 32] = $urandom();
    return data;
  endfunction

  // command beat with random ignored fields
  function automatic in_beat_t command(bit [7:0] opcode, bit [7:0] index = 8'd0, bit [2:0] column = 3'd0,
                                       bit clear = 1'b0, bit [255:0] payload = '0);
    in_beat_t beat;
    beat.data = random_data();
    beat.data[7:0] = opcode;
    beat.data[15:8] = index;
    beat.data[18:16] = column;
    beat.data[24] = clear;
    beat.data[511:256] = payload;
    beat.keep = {random_word(), random_word()};
    beat.user = 1'b1;
    beat.last = $urandom_range(0, 1);
    return beat;
  endfunction

  // tuple beat from four slots
  function automatic in_beat_t tuple_beat(bit [TUPLE_BITS-1:0] tuples[SLOTS], bit [SLOTS-1:0] present, bit last);
    in_beat_t beat;
    beat.data = random_data();
    beat.keep = '0;
    for (int k = 0; k < SLOTS; k++) begin
      beat.data[SLOT_IN_BITS*k +: TUPLE_BITS] = tuples[k];
      if (present[k]) beat.keep[16*k +: 16] = 16'hffff;
    end
    beat.user = 1'b0;
    beat.last = last;
    return beat;
  endfunction

  // tkeep slot pattern that is neither all set nor all clear
  function automatic bit [15:0] malformed_keep();
    bit [15:0] pattern;
    case ($urandom_range(0, 3))
      0: pattern = 16'h0001 << $urandom_range(0, 15);
      1: pattern = ~(16'h0001 << $urandom_range(0, 15));
      2: pattern = 16'h00ff;
      default: pattern = 16'($urandom());
    endcase
    if (pattern == 16'h0000 || pattern == 16'hffff) pattern = 16'h8000;
    return pattern;
  endfunction

  class spf_query_set;

    bit has_range[QUERIES][COLUMNS];
    bit [CODE_BITS-1:0] low[QUERIES][COLUMNS];
    bit [CODE_BITS-1:0] high[QUERIES][COLUMNS];
    bit [QUERIES-1:0] mask;

    bit [ACCEPT_BITS-1:0] accept[COLUMNS][ROWS];
    bit [EDGE_BITS-1:0] edges[COLUMNS][ROWS];
    bit [OFFSET_BITS-1:0] lo[COLUMNS][QUERIES];
    bit [OFFSET_BITS-1:0] hi[COLUMNS][QUERIES];

    int unsigned equality_ranges;
    int unsigned narrow_ranges;
    int no_range_percent = 20;
    bit drawn;

    // buckets that tuples use and staging writes cover
    bit row_used[ROWS];
    int used_rows[$];

    function void choose_rows(int count);
      int chosen;
      for (int r = 0; r < ROWS; r++) row_used[r] = (count >= ROWS);
      row_used[0] = 1'b1;
      row_used[ROWS-1] = 1'b1;
      chosen = 0;
      for (int r = 0; r < ROWS; r++) chosen += row_used[r];
      while (chosen < count) begin
        int r;
        r = $urandom_range(0, ROWS - 1);
        if (!row_used[r]) chosen++;
        row_used[r] = 1'b1;
      end
      used_rows.delete();
      for (int r = 0; r < ROWS; r++) begin
        if (row_used[r]) used_rows.push_back(r);
      end
    endfunction

    function bit [BUCKET_BITS-1:0] random_row();
      return 8'(used_rows[$urandom_range(0, used_rows.size() - 1)]);
    endfunction

    function bit [CODE_BITS-1:0] snap(bit [CODE_BITS-1:0] code);
      if (!row_used[code[19:12]]) code[19:12] = random_row();
      return code;
    endfunction

    function new();
      choose_rows(ROWS);
    endfunction

    // one range of one query and column
    function void draw_range(int q, int c);
      bit [CODE_BITS-1:0] a;
      bit [CODE_BITS-1:0] b;
      bit [BUCKET_BITS-1:0] bucket;
      has_range[q][c] = 1'b1;
      a = {random_row(), 12'($urandom())};
      bucket = a[19:12];
      if ($urandom_range(0, 99) < no_range_percent) begin
        has_range[q][c] = 1'b0;
        low[q][c] = a;
        high[q][c] = a;
        return;
      end
      case ($urandom_range(2, 9))
        2: begin
          b = a;
        end
        3: begin
          b = {bucket, 12'($urandom_range(a[11:0], 12'hfff))};
        end
        4: begin
          b = {bucket, (a[11:0] > 12'hffb) ? 12'hfff : a[11:0] + 12'($urandom_range(0, 3))};
        end
        5: begin
          a[11:0] = 12'h000;
          b = {bucket, 12'hfff};
        end
        6: begin
          b = {bucket + 8'(bucket != 8'hff), 12'($urandom())};
          if (b < a) b = a;
        end
        7: begin
          b = $urandom_range(0, (1 << CODE_BITS) - 1);
          if (b < a) begin
            bit [CODE_BITS-1:0] swap;
            swap = a;
            a = b;
            b = swap;
          end
        end
        8: begin
          if ($urandom_range(0, 1)) a = '0;
          else b = '1;
          if (a == '0) b = $urandom_range(0, (1 << CODE_BITS) - 1);
          else a = $urandom_range(0, (1 << CODE_BITS) - 1);
        end
        default: begin
          a[11:0] = 12'($urandom_range(0, 2) == 0 ? 0 : $urandom());
          b = {8'($urandom_range(bucket, 8'hff)), 12'($urandom_range(0, 2) == 0 ? 12'hfff : $urandom())};
          if (b < a) b = a;
        end
      endcase
      a = snap(a);
      b = snap(b);
      if (b < a) begin
        low[q][c] = b;
        high[q][c] = a;
      end else begin
        low[q][c] = a;
        high[q][c] = b;
      end
      a = low[q][c];
      b = high[q][c];
      if (has_range[q][c] && a == b) equality_ranges++;
      if (has_range[q][c] && a[19:12] == b[19:12]) narrow_ranges++;
    endfunction

    // new query set
    function void draw(bit [QUERIES-1:0] mask_value, int rows = ROWS);
      choose_rows(rows);
      drawn = 1'b1;
      mask = mask_value;
      equality_ranges = 0;
      narrow_ranges = 0;
      for (int q = 0; q < QUERIES; q++) begin
        for (int c = 0; c < COLUMNS; c++) draw_range(q, c);
      end
      encode();
    endfunction

    // Draw an equality for every query and column, each query in a bucket
    // of its own. Values stay off 0 and 0xfff so that v-1 and v+1 remain in
    // the bucket, and a set given as complement_of lends its inverted values.
    function void draw_equalities(spf_query_set complement_of = null);
      bit value_used[COLUMNS][1 << OFFSET_BITS];
      int chosen;
      drawn = 1'b1;
      mask = '1;
      equality_ranges = 0;
      narrow_ranges = 0;

      // choose one bucket for each query
      for (int r = 0; r < ROWS; r++) row_used[r] = 1'b0;
      chosen = 0;
      while (chosen < QUERIES) begin
        int r;
        r = $urandom_range(0, ROWS - 1);
        if (!row_used[r]) chosen++;
        row_used[r] = 1'b1;
      end
      used_rows.delete();
      for (int r = 0; r < ROWS; r++) begin
        if (row_used[r]) used_rows.push_back(r);
      end

      // give each column its own order of buckets and distinct values
      for (int c = 0; c < COLUMNS; c++) begin
        int order[$];
        order = used_rows;
        order.shuffle();
        for (int q = 0; q < QUERIES; q++) begin
          bit [OFFSET_BITS-1:0] value;
          if (complement_of != null) begin
            value = ~complement_of.low[q][c][OFFSET_BITS-1:0];
          end else begin
            do value = 12'($urandom_range(1, (1 << OFFSET_BITS) - 2)); while (value_used[c][value]);
            value_used[c][value] = 1'b1;
          end
          has_range[q][c] = 1'b1;
          low[q][c] = {8'(order[q]), value};
          high[q][c] = low[q][c];
          equality_ranges++;
          narrow_ranges++;
        end
      end
      encode();
    endfunction

    // bucket encoding of every range
    function void encode();
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          accept[c][r] = '0;
          edges[c][r] = '0;
        end
        for (int q = 0; q < QUERIES; q++) begin
          lo[c][q] = 12'($urandom());
          hi[c][q] = 12'($urandom());
        end
      end
      for (int q = 0; q < QUERIES; q++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          bit [BUCKET_BITS-1:0] bucket_low;
          bit [BUCKET_BITS-1:0] bucket_high;
          if (!has_range[q][c]) begin
            for (int r = 0; r < ROWS; r++) accept[c][r][q] = 1'b1;
            continue;
          end
          bucket_low = low[q][c][19:12];
          bucket_high = high[q][c][19:12];
          lo[c][q] = low[q][c][11:0];
          hi[c][q] = high[q][c][11:0];
          for (int r = int'(bucket_low) + 1; r < int'(bucket_high); r++) accept[c][r][q] = 1'b1;
          edges[c][bucket_low][q] = 1'b1;
          edges[c][bucket_high][QUERIES+q] = 1'b1;
        end
      end
    endfunction

    // set the matrices to random words, outside the range encoding
    function void scramble(int rows);
      for (int i = 0; i < rows; i++) begin
        int c;
        int r;
        c = $urandom_range(0, COLUMNS - 1);
        r = random_row();
        accept[c][r] = {random_word(), random_word()};
        edges[c][r] = {random_word(), random_word(), random_word(), random_word()};
      end
    endfunction

    // reference result from the ranges themselves
    function bit [QUERIES-1:0] range_match(bit [TUPLE_BITS-1:0] tuple);
      bit [QUERIES-1:0] result;
      result = mask;
      for (int q = 0; q < QUERIES; q++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          bit [CODE_BITS-1:0] code;
          code = tuple[CODE_BITS*c +: CODE_BITS];
          if (has_range[q][c] && (code < low[q][c] || code > high[q][c])) result[q] = 1'b0;
        end
      end
      return result;
    endfunction

    // staging writes of the whole set, in random order
    function void stage_commands(ref in_beat_t beats[$], input int overwritten = 0);
      in_beat_t writes[$];
      for (int i = 0; i < overwritten; i++) begin
        bit [255:0] junk;
        junk = {random_word(), random_word(), random_word(), random_word(),
                random_word(), random_word(), random_word(), random_word()};
        case ($urandom_range(0, 2))
          0: beats.push_back(command(OP_STAGE_ACCEPT, random_row(), 3'($urandom_range(0, 5)), 1'b0, junk));
          1: beats.push_back(command(OP_STAGE_EDGE, random_row(), 3'($urandom_range(0, 5)), 1'b0, junk));
          default: beats.push_back(command(OP_STAGE_BOUNDS, 8'($urandom_range(0, QUERIES - 1)), 3'($urandom()), 1'b0, junk));
        endcase
      end
      for (int c = 0; c < COLUMNS; c++) begin
        foreach (used_rows[i]) begin
          int r;
          bit [255:0] payload;
          r = used_rows[i];
          payload = {random_word(), random_word(), random_word(), random_word(),
                     random_word(), random_word(), random_word(), random_word()};
          payload[ACCEPT_BITS-1:0] = accept[c][r];
          writes.push_back(command(OP_STAGE_ACCEPT, 8'(r), 3'(c), 1'b0, payload));
          payload[EDGE_BITS-1:0] = edges[c][r];
          writes.push_back(command(OP_STAGE_EDGE, 8'(r), 3'(c), 1'b0, payload));
        end
      end
      for (int q = 0; q < QUERIES; q++) begin
        bit [255:0] payload;
        payload = {random_word(), random_word(), random_word(), random_word(),
                   random_word(), random_word(), random_word(), random_word()};
        for (int c = 0; c < COLUMNS; c++) begin
          payload[24*c +: 12] = lo[c][q];
          payload[24*c+12 +: 12] = hi[c][q];
        end
        writes.push_back(command(OP_STAGE_BOUNDS, 8'(q), 3'($urandom()), 1'b0, payload));
      end
      writes.shuffle();
      foreach (writes[i]) beats.push_back(writes[i]);
      beats.push_back(mask_command());
    endfunction

    function in_beat_t mask_command();
      bit [255:0] payload;
      payload = {random_word(), random_word(), random_word(), random_word(),
                 random_word(), random_word(), random_word(), random_word()};
      payload[QUERIES-1:0] = mask;
      return command(OP_STAGE_MASK, 8'($urandom()), 3'($urandom()), 1'b0, payload);
    endfunction

    // code near the range of query q in column c
    function bit [CODE_BITS-1:0] pick_code(int q, int c);
      bit [CODE_BITS-1:0] a;
      bit [CODE_BITS-1:0] b;
      a = low[q][c];
      b = high[q][c];
      if (!has_range[q][c]) return snap($urandom_range(0, (1 << CODE_BITS) - 1));
      case ($urandom_range(0, 13))
        0: return a;
        1: return b;
        2: return snap(a - 1'b1);
        3: return snap(b + 1'b1);
        4: return {a[19:12], 12'($urandom())};
        5: return {b[19:12], 12'($urandom())};
        6: return snap($urandom_range(0, (1 << CODE_BITS) - 1));
        default: return snap($urandom_range(a, b));
      endcase
    endfunction

    function bit [TUPLE_BITS-1:0] pick_tuple();
      bit [TUPLE_BITS-1:0] tuple;
      int q;
      q = $urandom_range(0, QUERIES - 1);
      for (int c = 0; c < COLUMNS; c++) tuple[CODE_BITS*c +: CODE_BITS] = pick_code(q, c);
      return tuple;
    endfunction

    // tuple beat with some empty slots
    function in_beat_t pick_beat(bit last, int empty_percent = 10, int malformed_percent = 0);
      in_beat_t beat;
      bit [TUPLE_BITS-1:0] tuples[SLOTS];
      bit [SLOTS-1:0] present;
      for (int k = 0; k < SLOTS; k++) begin
        tuples[k] = pick_tuple();
        present[k] = ($urandom_range(0, 99) >= empty_percent);
      end
      beat = tuple_beat(tuples, present, last);
      for (int k = 0; k < SLOTS; k++) begin
        if (!present[k] && $urandom_range(0, 99) < malformed_percent) beat.keep[16*k +: 16] = malformed_keep();
      end
      return beat;
    endfunction

  endclass

endpackage
