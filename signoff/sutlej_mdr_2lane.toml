include = "signoff/sutlej_mdr_2lane.limits.toml"
design = "twolane/design.json"

[files]
synth = "build/twolane/flow/synth.v"
def = "build/twolane/flow/final.def"
gds = "build/twolane/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twolane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twolane/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mdr_lane_back"
lef = "build/lane/views/mdr_lane_back.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/mdr_lane_back_ss.lib", fast = "build/lane/views/mdr_lane_back_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched through both blocks after the first placement"
