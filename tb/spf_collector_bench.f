rtl/spf_pkg.sv
rtl/spf_clock_gate.sv
rtl/spf_collector.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/spf_collector_tb.sv
