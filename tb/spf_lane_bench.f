+incdir+tb
rtl/spf_pkg.sv
rtl/spf_clock_gate.sv
rtl/spf_collar.sv
rtl/spf_sram_256x64.sv
rtl/spf_sram_256x128.sv
rtl/spf_bist_ctrl.sv
rtl/spf_column.sv
rtl/spf_merge.sv
rtl/spf_lane.sv
sim/macros/fakeram_256x128.sv
sim/macros/fakeram_256x64.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/spf_lane_tb.sv
