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
# The change connects spare cells of the spared top, five flip-flops among
# them, and routes the changed nets on M2 to M4, with every other net's
# wiring held. It leaves every cell, fill and decap included, where it stood.
# The rejected net between the decoder's NOR2 and the count enable's NAND2
# loses its wiring on M5 and M6, so M1 to M6 and the vias V1 to V5 change
# (run record eco2-05).
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_c99_flop_0", "spare_c99_flop_1", "spare_c276_flop_1", "spare_c269_flop_0", "spare_c69_flop_1"]
reason = "the five spare flip-flops that ECO 2 uses join the clock tree at the leaf nets of the registers beside them: the header bits' slot registers, the ingress's stop register and the staging bounds memory's read registers"

# Size of the change
# No cell is added or moved. The nets rerouted are the change's own: its new
# nets, the existing nets whose pins it changes, the four clock leaf nets
# that its flip-flops join and the tie nets of the clusters whose spares it
# uses (run record eco2-05).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 104
