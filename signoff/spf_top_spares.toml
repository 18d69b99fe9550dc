include = "signoff/spf_top.limits.toml"
design = "designs/spf_top_eco1.json"

[vars]
flow = "build/spares/top/flow/results/asap7/spf_top/base"
start = "build/eco1/flow/results/asap7/spf_top/base"
lane = "build/spares/lane/flow/results/asap7/spf_lane/base"
views = "build/spares/lane/views"

[files]
synth = "build/eco1/synth/spf_top.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spf_top.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/spf_top.sdc"]
vars = { sdc_mode = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/spf_top.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/spf_top_capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "spf_lane"
lef = "$views/spf_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$views/spf_lane_SS.lib", typical = "$views/spf_lane_TT.lib", fast = "$views/spf_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]", "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]", "s_axis_tdata[504]", "s_axis_tdata[505]", "s_axis_tdata[506]", "s_axis_tdata[507]", "s_axis_tdata[508]", "s_axis_tdata[509]", "s_axis_tdata[510]", "s_axis_tdata[511]"]
reason = "bits 128k+127 to 128k+120 of a beat are ignored in slots 0, 1 and 3 (Pauraque-SPF interface, Tuple beats); slot 2's byte carries command payload bits and is read"

# The ECO top of release 1.2 with spare cells
# The spare stage adds clusters of tied spare cells in free sites of the
# routed ECO top, and routes their tie nets from M2 up to M7 where the router
# needs it (304 of the 354 reach M4). The lanes are the spared lane.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop_*"]
reason = "spare cells and their tie nets are added to the routed ECO top, and no cell of the start layout may move or change. The spare flip-flops are listed because the check counts them as added clock sinks, though their clock pins are tied low"

# Size of the spare stage
# The plan's 354 clusters of 25 cells each, of which the check counts 24: it counts a cell
# with a connected pin, and lists each cluster's free TIEHI without a connection, as it lists fill
# and decap cells. For each cluster its tie net and at most three neighbouring nets that the
# router reroutes to clear its own violations (run record spares-01).
[[goal]]
figure = "cells_added"
max = 8496

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1416
