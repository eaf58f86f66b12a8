include = "signoff/sutlej_mdr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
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

# feed points on the M9 straps, a bump array of 43.2 by 50 um centred on the block's height,
# VDD and VSS columns 18 um apart; the top row stands only over the long part of the L
[power]
mode = "func"
sources.VDD = [
  ["M9", 8.68, 12.5], ["M9", 8.68, 62.5], ["M9", 8.68, 112.5],
  ["M9", 8.68, 162.5], ["M9", 51.88, 12.5], ["M9", 51.88, 62.5],
  ["M9", 51.88, 112.5], ["M9", 51.88, 162.5], ["M9", 95.08, 12.5],
  ["M9", 95.08, 62.5], ["M9", 95.08, 112.5], ["M9", 95.08, 162.5],
  ["M9", 138.28, 12.5], ["M9", 138.28, 62.5], ["M9", 138.28, 112.5],
  ["M9", 138.28, 162.5], ["M9", 181.48, 12.5], ["M9", 181.48, 62.5],
  ["M9", 181.48, 112.5], ["M9", 224.68, 12.5], ["M9", 224.68, 62.5],
  ["M9", 224.68, 112.5], ["M9", 267.88, 12.5], ["M9", 267.88, 62.5],
  ["M9", 267.88, 112.5],
]
sources.VSS = [
  ["M9", 26.68, 12.5], ["M9", 26.68, 62.5], ["M9", 26.68, 112.5],
  ["M9", 26.68, 162.5], ["M9", 69.88, 12.5], ["M9", 69.88, 62.5],
  ["M9", 69.88, 112.5], ["M9", 69.88, 162.5], ["M9", 113.08, 12.5],
  ["M9", 113.08, 62.5], ["M9", 113.08, 112.5], ["M9", 113.08, 162.5],
  ["M9", 156.28, 12.5], ["M9", 156.28, 62.5], ["M9", 156.28, 112.5],
  ["M9", 156.28, 162.5], ["M9", 199.48, 12.5], ["M9", 199.48, 62.5],
  ["M9", 199.48, 112.5], ["M9", 242.68, 12.5], ["M9", 242.68, 62.5],
  ["M9", 242.68, 112.5],
]

