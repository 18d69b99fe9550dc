// Scan capture bench

`timescale 1ns/1ps

module spf_capture_tb;

  `include "capture_sizes.svh"

  localparam int CHAINS = 76;
  localparam real PERIOD_NS = 10.0;

  logic               clk;
  logic               rst_n;
  logic [511:0]       s_axis_tdata;
  logic [63:0]        s_axis_tkeep;
  logic               s_axis_tuser;
  logic               s_axis_tlast;
  logic               s_axis_tvalid;
  logic               s_axis_tready;
  logic [255:0]       m_axis_tdata;
  logic [31:0]        m_axis_tkeep;
  logic               m_axis_tuser;
  logic               m_axis_tlast;
  logic               m_axis_tvalid;
  logic               m_axis_tready;
  logic               test_mode;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  logic [CHAINS-1:0]  pattern [SHIFTS];
  logic               loaded [FLOPS];
  logic               deposit [FLOPS];
  logic               state [FLOPS];
  logic               gate_open [GATES];
  logic [255:0]       macro_word [MACROS];
  logic [255:0]       macro_seen [MACROS];
  string              folder;

  spf_top dut (
    .clk,
    .rst_n,
    .s_axis_tdata,
    .s_axis_tkeep,
    .s_axis_tuser,
    .s_axis_tlast,
    .s_axis_tvalid,
    .s_axis_tready,
    .m_axis_tdata,
    .m_axis_tkeep,
    .m_axis_tuser,
    .m_axis_tlast,
    .m_axis_tvalid,
    .m_axis_tready,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  `include "capture_paths.svh"

  // Keep the deposit out of the routed build
  // Forces compiled onto every flop slowed the routed shift run to a stall, so only the expectation build has them.
`ifdef CAPTURE_EXPECT
  `include "capture_deposit.svh"
`endif

  // Run the shift clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // Write one character a flop or gate
  task automatic write_bits(string name, logic bits []);
    int file;

    file = $fopen({folder, "/", name}, "w");
    foreach (bits[i]) begin
      $fwrite(file, "%b", bits[i]);
      if (i % 100 == 99 || i == bits.size() - 1) begin
        $fwrite(file, "\n");
      end
    end
    $fclose(file);
  endtask

  // Count unknown flops
  task automatic report_flops(string label);
    int unknown;

    unknown = 0;
    foreach (state[i]) begin
      unknown += $isunknown(state[i]);
    end
    $display("spf_capture_tb: %s, %0d of %0d flops unknown", label, unknown, FLOPS);
  endtask

`ifndef CAPTURE_EXPECT
  // Load, capture once and unload the routed netlist
  task automatic run_capture();
    int file;

    $display("spf_capture_tb: loading %0d chains with %0d shifts", CHAINS, SHIFTS);
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge clk);
      scan_in = pattern[t];
    end
    @(negedge clk);
    scan_in = '0;
    read_flops();
    report_flops("loaded");
    write_bits("routed_loaded.txt", state);

    // Present the macro read words and drop scan_en for the capture edge
    force_macros();
    scan_en = 1'b0;
    #(PERIOD_NS / 2.0 - 1.0);
    read_macros();
    file = $fopen({folder, "/routed_macros.mem"}, "w");
    foreach (macro_seen[i]) begin
      $fwrite(file, "%h\n", macro_seen[i]);
    end
    $fclose(file);
    read_gates();
    write_bits("routed_gates.txt", gate_open);
    @(posedge clk);
    $display("spf_capture_tb: capture edge at %0t", $time);
    @(negedge clk);
    read_flops();
    report_flops("captured");
    write_bits("routed_captured.txt", state);
    release_macros();
    scan_en = 1'b1;

    // Unload every chain, one line of scan_out before each edge
    $display("spf_capture_tb: unloading %0d shifts", SHIFTS);
    file = $fopen({folder, "/unload.txt"}, "w");
    for (int t = 0; t < SHIFTS; t++) begin
      $fwrite(file, "%b\n", scan_out);
      @(negedge clk);
    end
    $fclose(file);
  endtask
`else
  // Deposit the loaded state into the synthesized netlist and clock it once
  // The kit's flop keeps its state in a table primitive that cannot be written from outside, so each flop is loaded
  // through the inverted data net inside its model on one edge, with every clock gate forced open.
  task automatic run_capture();
    int flip;

    deposit = loaded;
    if ($test$plusargs("wrong_pattern")) begin
      $display("spf_capture_tb: depositing a wrong pattern, each flop takes the next one's value");
      foreach (deposit[i]) begin
        deposit[i] = loaded[(i + 1) % FLOPS];
      end
    end
    $readmemh({folder, "/routed_macros.mem"}, macro_word);
    force_macros();
    scan_en = 1'b0;
    force_flops();
    open_gates();
    @(posedge clk);
    #1.0;
    release_flops();
    release_gates();
    @(negedge clk);
    read_flops();
    report_flops("deposited");
    write_bits("expect_loaded.txt", state);

    // Clock once with the gates following their enables
    #(PERIOD_NS / 2.0 - 1.0);
    read_gates();
    write_bits("expect_gates.txt", gate_open);
    @(posedge clk);
    $display("spf_capture_tb: capture edge at %0t", $time);
    @(negedge clk);
    read_flops();
    report_flops("captured");
    if ($value$plusargs("flip_expected=%d", flip)) begin
      $display("spf_capture_tb: inverting the expected value of flop %0d", flip);
      state[flip] = ~state[flip];
    end
    write_bits("expect_captured.txt", state);
    release_macros();
  endtask
`endif

  initial begin
    if (!$value$plusargs("capture_dir=%s", folder)) begin
      $fatal(1, "spf_capture_tb: +capture_dir is needed");
    end
    $readmemb({folder, "/pattern.mem"}, pattern);
    $readmemb({folder, "/load.mem"}, loaded);
    $readmemh({folder, "/macros.mem"}, macro_word);

    // Hold the functional inputs at fixed values
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    s_axis_tdata = {8{64'h9e37_79b9_7f4a_7c15}};
    s_axis_tkeep = 64'hf0f0_5a5a_ffff_0001;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    m_axis_tready = 1'b1;

    run_capture();
    $display("spf_capture_tb: done");
    $finish;
  end

endmodule
