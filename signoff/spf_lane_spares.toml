include = "signoff/spf_lane.limits.toml"
design = "designs/spf_lane.json"
patience = 3

[vars]
flow = "build/spares/lane/flow/results/asap7/spf_lane/base"
start = "build/lane/flow/results/asap7/spf_lane/base"

[files]
synth = "build/lane/synth/spf_lane.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spf_lane.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/spf_lane.sdc"]
vars = { sdc_mode = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/spf_lane.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/spf_lane_capture.sdc"]

# Lane port budgets: the top keeps 65% of the period outside the lane, 50% at the test ports
[[timing.port]]
name = ["rst_n", "tuple_*", "cfg_*", "bist_*", "match_*"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 50]
output_pct = [0, 50]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# Lane-level bench
# It drives the lane's ports in ways that the top never does: bounds loaded
# in any order and while tuples stream, and one edge of reset as BIST drains.
[[extra_bench]]
top = "spf_lane_tb"
files = ["tb/spf_lane_tb.sv"]
plusargs = ["+test=bound_order", "+test=bound_timing", "+test=bist_reset"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# The lane of release 1.1 with spare cells
# The spare stage adds clusters of tied spare cells in free sites of the
# routed lane, and routes their tie nets on M2 and M3.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop_*"]
reason = "spare cells and their tie nets are added to the routed lane, and no cell of the start layout may move or change. The spare flip-flops are listed because the check counts them as added clock sinks, though their clock pins are tied low"

# Size of the spare stage
# The plan's 114 clusters of 25 cells each, of which the check counts 24: it counts a cell
# with a connected pin, and lists each cluster's free TIEHI without a connection, as it lists fill
# and decap cells. For each cluster its tie net and at most three neighbouring nets that the
# router reroutes to clear its own violations (run record spares-01).
[[goal]]
figure = "cells_added"
max = 2736

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 456
