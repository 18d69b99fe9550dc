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
  logic [INPUTS-1:0]  input_word [1];
  string              folder;
  string              place;
  int                 part;
  int                 parts;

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

    file = $fopen({place, "/", name}, "w");
    foreach (bits[i]) begin
      $fwrite(file, "%b", bits[i]);
      if (i % 100 == 99 || i == bits.size() - 1) begin
        $fwrite(file, "\n");
      end
    end
    $fclose(file);
  endtask

  // Count unknown flops
  task automatic report_flops(int capture, string label);
    int unknown;

    unknown = 0;
    foreach (state[i]) begin
      unknown += $isunknown(state[i]);
    end
    $display("spf_capture_tb: capture %0d %s, %0d of %0d flops unknown", capture, label, unknown, FLOPS);
  endtask

  // Read the inputs and macro words of one capture
  task automatic read_capture(int capture, string macros);
    place = $sformatf("%s/capture_%03d", folder, capture);
    $readmemb({place, "/inputs.mem"}, input_word);
    $readmemh({place, "/", macros}, macro_word);
  endtask

`ifndef CAPTURE_EXPECT
  // Shift one load in, writing what scan_out shows before each edge
  task automatic shift(string unload);
    int file;

    file = 0;
    if (unload != "") begin
      file = $fopen(unload, "w");
    end
    for (int t = 0; t < SHIFTS; t++) begin
      if (file != 0) begin
        $fwrite(file, "%b\n", scan_out);
      end
      scan_in = pattern[t];
      @(negedge clk);
    end
    scan_in = '0;
    if (file != 0) begin
      $fclose(file);
    end
  endtask

  // Load, capture and unload the routed netlist, one capture after another
  // Each load shifts out the capture before it, and a last shift unloads the final one.
  task automatic run_captures(int first, int last);
    int file;
    string unload;

    unload = "";
    for (int capture = first; capture < last; capture++) begin
      read_capture(capture, "macros.mem");
      $readmemb({place, "/pattern.mem"}, pattern);
      $display("spf_capture_tb: capture %0d, loading %0d chains with %0d shifts", capture, CHAINS, SHIFTS);
      shift(unload);
      read_flops();
      report_flops(capture, "loaded");
      write_bits("routed_loaded.txt", state);

      // Present the inputs and macro read words and drop scan_en for the capture edge
      apply_inputs();
      force_macros();
      scan_en = 1'b0;
      #(PERIOD_NS / 2.0 - 1.0);
      read_macros();
      file = $fopen({place, "/routed_macros.mem"}, "w");
      foreach (macro_seen[i]) begin
        $fwrite(file, "%h\n", macro_seen[i]);
      end
      $fclose(file);
      read_gates();
      write_bits("routed_gates.txt", gate_open);
      @(posedge clk);
      $display("spf_capture_tb: capture %0d edge at %0t", capture, $time);
      @(negedge clk);
      read_flops();
      report_flops(capture, "captured");
      write_bits("routed_captured.txt", state);
      release_macros();
      scan_en = 1'b1;
      unload = {place, "/unload.txt"};
    end

    // Unload the last capture
    pattern = '{default: '0};
    $display("spf_capture_tb: unloading %0d shifts", SHIFTS);
    shift(unload);
  endtask
`else
  // Deposit each planned load into the synthesized netlist and clock it once
  // The kit's flop keeps its state in a table primitive that cannot be written from outside, so each flop is loaded
  // through the inverted data net inside its model on one edge, with every clock gate forced open.
  task automatic run_captures(int first, int last);
    int flip;
    int flip_capture;

    flip = -1;
    flip_capture = 0;
    void'($value$plusargs("flip_expected=%d", flip));
    void'($value$plusargs("flip_capture=%d", flip_capture));
    for (int capture = first; capture < last; capture++) begin
      read_capture(capture, "routed_macros.mem");
      $readmemb({place, "/load.mem"}, loaded);
      deposit = loaded;
      if ($test$plusargs("wrong_pattern")) begin
        $display("spf_capture_tb: depositing a wrong pattern, each flop takes the next one's value");
        foreach (deposit[i]) begin
          deposit[i] = loaded[(i + 1) % FLOPS];
        end
      end
      apply_inputs();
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
      report_flops(capture, "deposited");
      write_bits("expect_loaded.txt", state);

      // Clock once with the gates following their enables
      #(PERIOD_NS / 2.0 - 1.0);
      read_gates();
      write_bits("expect_gates.txt", gate_open);
      @(posedge clk);
      $display("spf_capture_tb: capture %0d edge at %0t", capture, $time);
      @(negedge clk);
      read_flops();
      report_flops(capture, "captured");
      if (capture == flip_capture && flip >= 0) begin
        $display("spf_capture_tb: inverting the expected value of flop %0d after capture %0d", flip, capture);
        state[flip] = ~state[flip];
      end
      write_bits("expect_captured.txt", state);
      release_macros();
    end
  endtask
`endif

  initial begin
    if (!$value$plusargs("capture_dir=%s", folder)) begin
      $fatal(1, "spf_capture_tb: +capture_dir is needed");
    end
    part = 0;
    parts = 1;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));

    // Hold the controls and start from the first capture's inputs
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    read_capture(CAPTURES * part / parts, "macros.mem");
    apply_inputs();

    $display("spf_capture_tb: part %0d of %0d, captures %0d to %0d of %0d", part, parts, CAPTURES * part / parts,
             CAPTURES * (part + 1) / parts - 1, CAPTURES);
    run_captures(CAPTURES * part / parts, CAPTURES * (part + 1) / parts);
    $display("spf_capture_tb: done");
    $finish;
  end

endmodule
