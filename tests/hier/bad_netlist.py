import argparse
import re
import sys

parser = argparse.ArgumentParser(description="a copy of the top's netlist with one block's reset tied off")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--instance", default="lane[1].back")
parser.add_argument("--pin", default="rst")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# the instance's connection list, escaped name or plain
name = re.escape(args.instance)
instance = re.search(rf"(\\{name} |\b{name}\b)\s*\(", text)
if not instance:
    sys.exit(f"bad netlist: no instance {args.instance} in {args.netlist}")
end = text.index(");", instance.end())
connections = text[instance.end():end]
pin = re.search(rf"\.{re.escape(args.pin)}\s*\(([^()]*)\)", connections)
if not pin:
    sys.exit(f"bad netlist: {args.instance} has no pin {args.pin}")

start = instance.end() + pin.start(1)
with open(args.copy, "w") as out:
    out.write(text[:start] + "1'b0" + text[instance.end() + pin.end(1):])
print(f"{args.instance}: {args.pin} tied to 0 in place of {pin.group(1).strip()}")
