kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x256 = 2.5

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
load_ff = 8.0

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_tuples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_swap_stall_cycles"
max = 350

[[goal]]
figure = "bench_max_bist_cycles"
max = 16000

[[goal]]
figure = "die_area_um2"
max = 194900
