include = "signoff/spf_top.limits.toml"
design = "designs/spf_top_eco1.json"

[vars]
flow = "build/eco1/flow/results/asap7/spf_top/base"
frozen = "build/top/flow/results/asap7/spf_top/base"
lane = "build/lane/flow/results/asap7/spf_lane/base"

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
lef = "build/lane/views/spf_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "build/lane/views/spf_lane_SS.lib", typical = "build/lane/views/spf_lane_TT.lib", fast = "build/lane/views/spf_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]", "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]", "s_axis_tdata[504]", "s_axis_tdata[505]", "s_axis_tdata[506]", "s_axis_tdata[507]", "s_axis_tdata[508]", "s_axis_tdata[509]", "s_axis_tdata[510]", "s_axis_tdata[511]"]
reason = "bits 128k+127 to 128k+120 of a beat are ignored in slots 0, 1 and 3 (Pauraque-SPF interface, Tuple beats); slot 2's byte carries command payload bits and is read"

# The frozen top
# The ECO adds and sizes cells, and removes the old logic that no register
# reads any more, on the routed top of release 1.1.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_56372_", "_56373_", "_56374_", "_56399_", "rebuffer3017", "rebuffer3018", "rebuffer4671", "rebuffer4672",
  "rebuffer35181", "rebuffer35183", "rebuffer35295"]
reason = "the old next-state logic of u_cmd_decode.read_clear and u_collector.readback_clear and its buffers, which no register reads once the ECO has given both registers their new cones (build/eco1/cones/cones.txt lists them)"

# Size of the ECO
# The bounds are those of the whole cones that synthesis gave the 34 changed
# registers (171 cells, 240 nets): the ECO may add no more cells and route no
# more nets than a rebuild of those cones would, and moves none.
[[goal]]
figure = "cells_added"
max = 171

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240
