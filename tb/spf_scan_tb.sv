// Scan shift bench

`timescale 1ns/1ps

module spf_scan_tb;

  localparam int CHAINS = 76;
  localparam int LONGEST = 1000;
  localparam int CYCLES = 2 * LONGEST + 64;
  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic              rst_n;
  logic [75:0]       scan_in;
  logic [75:0]       scan_out;
  logic [255:0]      m_axis_tdata;
  logic [31:0]       m_axis_tkeep;
  logic              m_axis_tuser;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic              s_axis_tready;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  int                failures;

  // Design in shift
  spf_top dut (
    .clk,
    .rst_n,
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready,
    .m_axis_tdata,
    .m_axis_tkeep,
    .m_axis_tuser,
    .m_axis_tlast,
    .m_axis_tvalid,
    .m_axis_tready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in,
    .scan_out
  );

  // Run the shift clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // Find the lag and polarity of one chain
  // A chain of n flops shows at its output, just before edge t, the bit that
  // entered before edge t-n. The lag must hold for every bit after the first
  // full pass, and no known bit may be missing there.
  function automatic bit measure(int chain, output int length, output bit inverted);
    for (int lag = 1; lag <= LONGEST; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agrees;

        agrees = 1'b1;
        for (int t = lag; t < CYCLES && agrees; t++) begin
          if ($isunknown(seen[chain][t]) || seen[chain][t] !== (sent[chain][t-lag] ^ polarity[0])) begin
            agrees = 1'b0;
          end
        end
        if (agrees) begin
          length = lag;
          inverted = polarity[0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int length;
    bit inverted;

    rst_n = 1'b1;
    scan_in = '0;
    failures = 0;
    $display("spf_scan_tb: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // Shift random bits through every chain
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = 1'($urandom);
        scan_in[chain] = sent[chain][t];
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measure(chain, length, inverted)) begin
        $display("SCAN chain %0d length %0d parity %s", chain, length, inverted ? "odd" : "even");
      end else begin
        $display("SCAN chain %0d broken", chain);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d broken chains", failures);
    end
    $finish;
  end

endmodule
