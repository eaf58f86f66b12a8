import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="bad copies of a netlist or its register pairing for the combinational checks")
parser.add_argument("kind", choices=("swap-gate", "exchange-registers"))
parser.add_argument("netlist")
parser.add_argument("unit", help="unit whose registers the change reaches")
parser.add_argument("output")
parser.add_argument("--rename", help="instance and register name pairs to extend with the exchange")
arguments = parser.parse_args()

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
text = Path(arguments.netlist).read_text()
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)

# cells with their pins
cells = {}
driver = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
    kind, instance, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[instance] = (kind, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS and net:
            driver[net] = instance


def unit_of(instance):
    register = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance.lstrip("\\"))
    return ".".join(register.split(".")[:-1])


flops = sorted(instance for instance, (kind, pins) in cells.items()
               if re.match(r"S?DF", kind) and "D" in pins and unit_of(instance) == arguments.unit)
if not flops:
    sys.exit(f"{arguments.netlist}: no register of {arguments.unit}")

if arguments.kind == "swap-gate":
    # breadth first from the registers' data pins, through logic only
    level = [cells[flop][1]["D"] for flop in flops]
    seen = set()
    chosen = None
    for depth in range(8):
        following = []
        for net in level:
            instance = driver.get(net)
            if instance is None or instance in seen:
                continue
            seen.add(instance)
            kind, pins = cells[instance]
            if re.match(r"NAND2x1_", kind):
                chosen = instance
                break
            if re.match(r"S?DF|ICG|fakeram", kind):
                continue
            following += [net for pin, net in sorted(pins.items()) if pin not in OUTPUTS]
        if chosen or not following:
            break
        level = following
    if chosen is None:
        sys.exit(f"{arguments.netlist}: no NAND2x1 within 8 levels of the registers of {arguments.unit}")
    kind = cells[chosen][0]
    swapped = kind.replace("NAND2x1_", "NOR2x1_")
    copy, count = re.subn(r"^(\s*)%s(\s+%s\s*\()" % (kind, re.escape(chosen)), r"\g<1>%s\g<2>" % swapped, text, flags=re.M)
    if count != 1:
        sys.exit(f"{arguments.netlist}: {count} cells named {chosen}")
    Path(arguments.output).write_text(copy)
    print(f"{chosen} is a {swapped} in place of its {kind}, {depth + 1} levels before the registers of {arguments.unit}")
else:
    # the first register and the next one with other data, each named as the other
    renames = Path(arguments.rename).read_text().splitlines() if arguments.rename else []
    taken = {line.split()[0] for line in renames if line.strip()}
    candidates = [flop for flop in flops if flop.lstrip("\\") not in taken]
    first = candidates[0]
    second = next((flop for flop in candidates[1:] if cells[flop][1]["D"] != cells[first][1]["D"]), None)
    if second is None:
        sys.exit(f"{arguments.netlist}: no two registers of {arguments.unit} with different data")
    first, second = first.lstrip("\\"), second.lstrip("\\")
    renames += [f"{first} {second}", f"{second} {first}"]
    Path(arguments.output).write_text("\n".join(renames) + "\n")
    print(f"{first} and {second} exchanged in the pairing")
