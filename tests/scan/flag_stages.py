"""A trial netlist in the form planned for release 1.3: release 1.1 with each flag flop put
into a chain of 948 flops, its QN reaching the next flop's SI through one inverter."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import Netlist, describe, display  # noqa: E402

source, target = sys.argv[1:3]
netlist = Netlist(source)
chains = describe(netlist)
flags = sorted(name for name, (cell, pins) in netlist.instances.items()
               if re.fullmatch(r"spare_\w+_flop", name) and pins.get("QN"))
short = [chain for chain in chains if len(chain["flops"]) == min(len(c["flops"]) for c in chains)]
if len(flags) != 4 or len(short) < 4:
    sys.exit(f"{source}: {len(flags)} flags and {len(short)} short chains, expected 4 of each")

text = Path(source).read_text()


def instance_span(name):
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    start = text.index(f" {written} (")
    return start, text.index(";", start) + 1


def connect(name, pin, net):
    global text
    start, end = instance_span(name)
    block, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{source}: {name} has no pin {pin}")
    text = text[:start] + block + text[end:]


def written(net):
    return net if not net.startswith("\\") else net + " "


# each flag goes between the flops at positions 500 and 501 of its chain
wires = []
cells = []
for index, (flag, chain) in enumerate(zip(flags, short)):
    before = next(name for name in netlist.instances if display(name) == chain["flops"][499][0])
    after = next(name for name in netlist.instances if display(name) == chain["flops"][500][0])
    arriving = netlist.instances[after][1]["SI"][0]
    enable = netlist.instances[before][1]["SE"][0]
    output = netlist.instances[flag][1]["QN"][0]
    connect(flag, "SI", written(arriving))
    connect(flag, "SE", written(enable))
    connect(display(after), "SI", f"flag_scan_{index}")
    wires.append(f" wire flag_scan_{index};\n")
    cells.append(f" INVx2_ASAP7_75t_R flag_scan_inverter_{index} (.A({written(output)}),\n"
                 f"    .Y(flag_scan_{index}));\n")
    print(f"{flag} into the chain from {chain['in']} after {chain['flops'][499][0]}")

first_wire = text.index("\n wire ") + 1
end = text.rindex("endmodule")
text = text[:first_wire] + "".join(wires) + text[first_wire:end] + "".join(cells) + text[end:]
Path(target).write_text(text)
