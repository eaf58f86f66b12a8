include = ["signoff/sutlej_mdr_1p5g.limits.toml", "signoff/sutlej_mdr_1p5g.power.toml"]
design = "grade/design.json"

# the grade's build folder; -D build=... judges a trial built elsewhere
[vars]
build = "build/grade"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# resets after 47 histories, every port compared cycle for cycle with the first probe
# It catches no survivor of the draw: mutant #100 cannot be seen at the ports (doc/design_review.rst, M4).
[[extra_bench]]
top = "reset_history_tb"
files = ["tests/top/reset_history_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after the first placement"
