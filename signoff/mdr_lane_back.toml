include = "signoff/mdr_lane_back.limits.toml"
design = "twolane/lane_design.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and their eight segments are stitched after the first placement"

# the block's own port budgets, from the mean clock arrival at its registers
# estimates, with up to about 320 um of repaired wire from die 0's estimator after its clock-to-output
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# stall, from the output stage's stall logic and the stall tree to both blocks
[[timing.port]]
name = ["advance_next"]
modes = ["func"]
input_ns = [0.0, 0.440]

# reset and scan
[[timing.port]]
name = ["rst", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# results, over the top's wire into the output stage's buffer and its write logic
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# every port during scan shift, 40% of the tester period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# memories of the tap's bench, which tests the block where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the block alone: vectors under stalls with every result and its steps checked, then resets after
# 30 histories with every output compared cycle for cycle with the first probe
[[extra_bench]]
top = "lane_back_tb"
files = ["tests/twolane/lane_back_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1 +stall=25", "+seed=2 +stall=10"]
