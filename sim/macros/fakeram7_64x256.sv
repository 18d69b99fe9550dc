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
  logic [BITS-1:0] stuck_mask;

  // Set up fault hook
  // With +stuck_macro=PATTERN and +stuck_bit=N, read bit N of every
  // instance whose path contains PATTERN is held at 1.
  initial begin
    string pattern;
    string path;
    string compact;
    int stuck_bit;

    stuck_mask = '0;
    if ($value$plusargs("stuck_macro=%s", pattern) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      path = $sformatf("%m");
      compact = "";
      for (int i = 0; i < path.len(); i++) begin
        if (path[i] != "\\" && path[i] != " ") begin
          compact = {compact, path.substr(i, i)};
        end
      end
      for (int i = 0; i + pattern.len() <= compact.len(); i++) begin
        if (compact.substr(i, i + pattern.len() - 1) == pattern && stuck_bit >= 0 && stuck_bit < BITS) begin
          stuck_mask[stuck_bit] = 1'b1;
        end
      end
      if (stuck_mask != '0) begin
        $display("%m: read bit %0d stuck at 1", stuck_bit);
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
        rd_out <= memory[addr_in] | stuck_mask;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
