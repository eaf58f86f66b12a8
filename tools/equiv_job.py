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

# a level of release 2.0: its top, whether hints are given, and the hardened blocks whose
# scan inputs are tied off as in the reference
top = "sutlej_mdr"
hints = True
boxes = []
while arguments[:1] in (["--top"], ["--no-hints"], ["--box-scan-in"]):
    if arguments[0] == "--top":
        top = arguments[1]
        arguments = arguments[2:]
    elif arguments[0] == "--no-hints":
        hints = False
        arguments = arguments[1:]
    else:
        module, width = arguments[1].split(":")
        boxes.append((module, int(width)))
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
if top != "sutlej_mdr" and header == 0:
    # a block whose scan outputs stand between other ports
    text, header = re.subn(r"(\bmodule\s+\\?%s\s*\([^;]*?)\bscan_out\s*,\s*" % re.escape(top), r"\1", text, count=1)
if top != "sutlej_mdr" and declaration == 0:
    text, declaration = re.subn(r"output (\[\d+:0\]) scan_out;", r"wire \1 scan_out;", text, count=1)
if header != 1 or declaration != 1:
    sys.exit(f"{netlist}: no scan_out port to take off")
for old, new in renames.items():
    text, count = re.subn(r"(^\s*\w+\s+)%s(\s*\()" % re.escape(old), lambda m: m.group(1) + "\\" + new + " " + m.group(2), text, flags=re.M)
    if count != 1:
        sys.exit(f"{netlist}: no instance {old} to rename")

# The chains run through the hardened blocks' scan pins, which the reference ties low. With
# scan_en held at 0 the block's own proof shows that its outputs never read them, so the copy
# ties them low too.
for module, width in boxes:
    instance = r"(^\s*%s\s+\S+\s*\((?:(?!\);).)*?\.scan_in\s*\()((?:\{[^}]*\}|[^()])*)(\))" % re.escape(module)
    text, count = re.subn(instance, lambda m: m.group(1) + f"{width}'b0" + m.group(3), text, flags=re.M | re.S)
    if count == 0:
        sys.exit(f"{netlist}: no instance of {module} with a scan_in pin")
    print(f"{netlist}: scan_in of {count} instances of {module} tied low")
(inputs / "net.v").write_text(text)

library_list = ", ".join(f"'{library}'" for library in libraries)
hints_line = "hints: ['in/hints']\n" if hints else ""
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{library_list}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
{hints_line}threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
"""
(Path(folder) / "job.yaml").write_text(job)
print(f"{netlist}: {fill} fill and tap cells left out, job in {folder}/job.yaml")
