import re
import sys
from pathlib import Path

arguments = sys.argv[1:]
renames = {}
if arguments[:1] == ["--rename"]:
    # registers that a metal-only change built from spare flops, under the patched RTL's names
    for line in Path(arguments[1]).read_text().splitlines():
        old, new = line.split()
        renames[old] = new
    arguments = arguments[2:]
netlist, folder, *libraries = arguments
inputs = Path(folder) / "in"

# findings that would need golden_x: dont_care
open_kinds = {"x", "z", "undriven", "full_case", "parallel_case"}
findings = (inputs / "ref.v.found").read_text().splitlines()
opened = [line for line in findings if line.split(" ", 1)[0] in open_kinds]
if opened:
    sys.exit("the reference leaves values open:\n" + "\n".join(opened))

# netlist copy without the scan outputs, fill and taps
text = Path(netlist).read_text()
text, fill = re.subn(r"^ *(FILLER|TAPCELL|DECAP)\w* \w+ \(\);\n", "", text, flags=re.M)
text, header = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
text, declaration = re.subn(r"output \[15:0\] scan_out;", "wire [15:0] scan_out;", text, count=1)
if header != 1 or declaration != 1:
    sys.exit(f"{netlist}: no scan_out port to take off")
for old, new in renames.items():
    text, count = re.subn(r"(^\s*\w+\s+)%s(\s*\()" % re.escape(old), lambda m: m.group(1) + "\\" + new + " " + m.group(2), text, flags=re.M)
    if count != 1:
        sys.exit(f"{netlist}: no instance {old} to rename")
(inputs / "net.v").write_text(text)

library_list = ", ".join(f"'{library}'" for library in libraries)
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sutlej_mdr'
verilog_design2_top: 'sutlej_mdr'
liberty_files: [{library_list}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
hints: ['in/hints']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
"""
(Path(folder) / "job.yaml").write_text(job)
print(f"{netlist}: {fill} fill and tap cells left out, job in {folder}/job.yaml")
