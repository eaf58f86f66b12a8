import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from hier_scan import SEPARATOR  # noqa: E402
from scan_chains import NetlistError, read_description  # noqa: E402

description, include = sys.argv[1:3]
try:
    header, chains = read_description(description)
except (NetlistError, OSError, ValueError) as error:
    sys.exit(f"scan include: {error}")

simple = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def identifier(name):
    return name if simple.match(name) else f"\\{name} "


# a block's flop is INSTANCE/FLOP, one level down
def reference(flop):
    parts = flop.split(SEPARATOR, 1)
    return "dut." + ".".join(identifier(part) for part in parts) + ".QN"


def port_bit(port, name):
    match = re.fullmatch(rf"{name}\[(\d+)\]", port)
    if not match:
        sys.exit(f"scan include: {description}: {port} is not a bit of {name}")
    return match.group(1)


def vector(bits):
    return f"{len(bits)}'b" + "".join("1" if bit else "0" for bit in reversed(bits))


longest = max(len(chain["flops"]) for chain in chains)
lines = [
    f"// written by tests/hier/scan_include.py from {description}",
    f"localparam int LISTED_CHAINS = {len(chains)};",
    f"localparam int LISTED_FLOPS = {sum(len(chain['flops']) for chain in chains)};",
    f"localparam int LONGEST = {longest};",
    f"localparam int IN_BIT [LISTED_CHAINS] = '{{{', '.join(port_bit(c['scan_in'], 'scan_in') for c in chains)}}};",
    f"localparam int OUT_BIT [LISTED_CHAINS] = '{{{', '.join(port_bit(c['scan_out'], 'scan_out') for c in chains)}}};",
    f"localparam int LENGTH [LISTED_CHAINS] = '{{{', '.join(str(len(c['flops'])) for c in chains)}}};",
    f"localparam bit INPUT_INVERTS [LISTED_CHAINS] = '{{{', '.join(str(int(c['input'] == 'invert')) for c in chains)}}};",
    "",
    "// stage polarity, bit p - 1 for position p",
    "localparam bit [LONGEST-1:0] STAGE_INVERTS [LISTED_CHAINS] = '{",
    ",\n".join("  " + vector([inverts for flop, inverts in chain["flops"]]) for chain in chains),
    "};",
    "",
    "// flop outputs, bit p - 1 for position p",
    "function automatic logic [LONGEST-1:0] chain_outputs(int chain);",
    "  case (chain)",
]
for index, chain in enumerate(chains):
    lines.append(f"    {index}: return {{")
    lines.append(",\n".join(f"      {reference(flop)}" for flop, inverts in reversed(chain["flops"])))
    lines.append("    };")
lines += [
    "    default: return 'x;",
    "  endcase",
    "endfunction",
]
Path(include).write_text("\n".join(lines) + "\n")
blocks = sum(SEPARATOR in flop for chain in chains for flop, inverts in chain["flops"])
print(f"{include}: {len(chains)} chains, {sum(len(c['flops']) for c in chains)} flops ({blocks} in blocks) from {description}")
