// Pauraque-SPF unknown-output check

`timescale 1ns/1ps

module spf_xcheck_tb;

  import spf_pkg::*;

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

  real period_ns;
  bit checking;
  bit failed;
  int edges;
  int accepted;
  int delivered;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.74;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // check every edge from the first that samples rst_n high
  always @(posedge clk) begin
    edges++;
    if (edges > 2000) begin
      $display("[edge %0d] watchdog: beats stuck", edges);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
    if (rst_n === 1'b1 && edges > 1) checking = 1'b1;
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tkeep, scan_out})) begin
        $display("[edge %0d] unknown control output: s_axis_tready %b m_axis_tvalid %b tuser %b tlast %b tkeep %h scan_out %h",
                 edges, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tkeep, scan_out);
        failed = 1'b1;
      end
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) accepted++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) delivered++;
    end
  end

  // offer one beat and wait for its handshake
  task automatic send(logic [IN_DATA_BITS-1:0] data, logic [IN_DATA_BITS/8-1:0] keep, logic user, logic last);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    checking = 1'b0;
    failed = 1'b0;
    edges = 0;
    accepted = 0;
    delivered = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;

    // reset
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[edge %0d] reset released", edges);

    // tuples, an empty beat, a status read
    send({16{32'h0001_2345}}, '1, 1'b0, 1'b0);
    send({16{32'h00fe_dcba}}, {16'h0000, 16'hffff, 16'h0000, 16'hffff}, 1'b0, 1'b1);
    send('0, '0, 1'b0, 1'b1);
    send({504'h0, OP_READ_STATUS}, '0, 1'b1, 1'b0);
    send({16{32'h000a_5a5a}}, '1, 1'b0, 1'b1);
    repeat (40) @(negedge clk);
    $display("[edge %0d] %0d beats accepted, %0d delivered", edges, accepted, delivered);

    if (accepted != 5 || delivered != 5) begin
      $display("expected 5 beats in and 5 out");
      failed = 1'b1;
    end
    if (failed) begin
      $display("BENCH FAIL");
      $error("unknown control output or lost beat");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
