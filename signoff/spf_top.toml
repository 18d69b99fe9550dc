include = "signoff/spf_top.limits.toml"
design = "designs/spf_top.json"

[vars]
flow = "build/top/flow/results/asap7/spf_top/base"
lane = "build/lane/flow/results/asap7/spf_lane/base"

[files]
synth = "build/top/synth/spf_top.v"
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
