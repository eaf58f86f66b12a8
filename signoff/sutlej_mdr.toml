include = "signoff/sutlej_mdr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/routed.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after the first placement"

# feed points on the M9 straps, one bump every fourth strap of a net, about 43 by 50 um apart
[power]
mode = "func"
sources.VDD = [
  ["M9", 8.68, 25.0], ["M9", 8.68, 75.0], ["M9", 8.68, 125.0],
  ["M9", 51.88, 25.0], ["M9", 51.88, 75.0], ["M9", 51.88, 125.0],
  ["M9", 95.08, 25.0], ["M9", 95.08, 75.0], ["M9", 95.08, 125.0],
  ["M9", 138.28, 25.0], ["M9", 138.28, 75.0], ["M9", 138.28, 125.0],
  ["M9", 181.48, 25.0], ["M9", 181.48, 75.0],
  ["M9", 224.68, 25.0], ["M9", 224.68, 75.0],
  ["M9", 267.88, 25.0], ["M9", 267.88, 75.0],
]
sources.VSS = [
  ["M9", 26.68, 25.0], ["M9", 26.68, 75.0], ["M9", 26.68, 125.0],
  ["M9", 69.88, 25.0], ["M9", 69.88, 75.0], ["M9", 69.88, 125.0],
  ["M9", 113.08, 25.0], ["M9", 113.08, 75.0], ["M9", 113.08, 125.0],
  ["M9", 156.28, 25.0], ["M9", 156.28, 75.0], ["M9", 156.28, 125.0],
  ["M9", 199.48, 25.0], ["M9", 199.48, 75.0],
  ["M9", 242.68, 25.0], ["M9", 242.68, 75.0],
]
