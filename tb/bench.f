+incdir+tb
rtl/spf_pkg.sv
rtl/spf_bist_ctrl.sv
rtl/spf_bist_seq.sv
rtl/spf_clock_gate.sv
rtl/spf_cmd_decode.sv
rtl/spf_collar.sv
rtl/spf_collector.sv
rtl/spf_column.sv
rtl/spf_distributor.sv
rtl/spf_ingress.sv
rtl/spf_lane.sv
rtl/spf_merge.sv
rtl/spf_sram_256x128.sv
rtl/spf_sram_256x64.sv
rtl/spf_sram_64x256.sv
rtl/spf_staging.sv
rtl/spf_swap.sv
rtl/spf_top.sv
sim/macros/fakeram7_64x256.sv
sim/macros/fakeram_256x128.sv
sim/macros/fakeram_256x64.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/spf_model.sv
tb/spf_stimulus.sv
tb/spf_tb.sv
