// Bounds macro model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int WORDS = 64;
  localparam int BITS = 256;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] stuck_one;
  logic [BITS-1:0] stuck_zero;

  // Find the parts of one alternative in order
  function automatic bit ordered_parts(string path, string pattern);
    int start;
    int from;
    int found;

    start = 0;
    from = 0;
    while (start <= pattern.len()) begin
      int stop;
      string part;

      stop = start;
      while (stop < pattern.len() && pattern[stop] != ".") begin
        stop++;
      end
      part = pattern.substr(start, stop - 1);
      found = -1;
      for (int i = from; i + part.len() <= path.len() && found < 0; i++) begin
        if (path.substr(i, i + part.len() - 1) == part) begin
          found = i;
        end
      end
      if (part.len() == 0 || found < 0) begin
        return 1'b0;
      end
      from = found + part.len();
      start = stop + 1;
    end
    return 1'b1;
  endfunction

  // Try each comma-separated alternative
  function automatic bit named_by(string path, string patterns);
    int start;

    start = 0;
    while (start <= patterns.len()) begin
      int stop;

      stop = start;
      while (stop < patterns.len() && patterns[stop] != ",") begin
        stop++;
      end
      if (ordered_parts(path, patterns.substr(start, stop - 1))) begin
        return 1'b1;
      end
      start = stop + 1;
    end
    return 1'b0;
  endfunction

  // Set up fault hooks
  // +stuck_macro=PATTERN with +stuck_bit=N holds read bit N at 1 in every
  // instance that PATTERN names, and +stuck0_macro with +stuck0_bit holds a
  // bit at 0, which wins where both name the same bit. A pattern lists
  // alternatives separated by commas, and an alternative names an instance
  // when its dot-separated parts are found in the path in order. Parts are
  // matched inside names, because a flattened netlist joins and prefixes the
  // RTL's instance names (u_g_column[3].u_column...).
  initial begin
    string pattern;
    string path;
    string compact;
    int stuck_bit;

    stuck_one = '0;
    stuck_zero = '0;
    path = $sformatf("%m");
    compact = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        compact = {compact, path.substr(i, i)};
      end
    end

    if ($value$plusargs("stuck_macro=%s", pattern) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      if (named_by(compact, pattern) && stuck_bit >= 0 && stuck_bit < BITS) begin
        stuck_one[stuck_bit] = 1'b1;
        $display("%m: read bit %0d stuck at 1", stuck_bit);
      end
    end

    if ($value$plusargs("stuck0_macro=%s", pattern) && $value$plusargs("stuck0_bit=%d", stuck_bit)) begin
      if (named_by(compact, pattern) && stuck_bit >= 0 && stuck_bit < BITS) begin
        stuck_zero[stuck_bit] = 1'b1;
        $display("%m: read bit %0d stuck at 0", stuck_bit);
      end
    end
  end

  // Access array
  // An unknown address or write enable under an enabled macro spoils the
  // whole array, and a disabled macro gives unknown read data.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < WORDS; i++) begin
          memory[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= (memory[addr_in] | stuck_one) & ~stuck_zero;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
