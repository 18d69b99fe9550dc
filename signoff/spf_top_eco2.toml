include = "signoff/spf_top.limits.toml"
design = "designs/spf_top_eco2.json"

[vars]
flow = "build/eco2/flow/results/asap7/spf_top/base"
start = "build/spares/top/flow/results/asap7/spf_top/base"
lane = "build/spares/lane/flow/results/asap7/spf_lane/base"
views = "build/spares/lane/views"

[files]
synth = "build/eco2/synth/spf_top.v"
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

# The spared top with functional ECO 2 in metal only
# The change connects spare cells of the spared top and routes the changed
# nets on M2 to M4, with every other net's wiring held. It leaves every cell,
# fill and decap included, where it stood, and changes M1 to M4 and the vias
# V1 to V3 only: the new wiring lies on M2 to M4 with its vias, and the tie
# nets that it cuts reached M4 (run record eco2-03).
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# Size of the change
# No cell is added or moved. The nets rerouted are the change's own: its 14
# new nets, the 20 existing nets whose pins it changes, and the tie nets of
# the 11 clusters whose spares it uses (run record eco2-03).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45
