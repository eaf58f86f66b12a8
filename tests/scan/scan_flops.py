import re
import sys

netlist, count_file = sys.argv[1:3]

scan_flop = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s")
with open(netlist) as lines:
    count = sum(1 for line in lines if scan_flop.match(line))

if count == 0:
    sys.exit(f"{netlist}: no scan flops")
with open(count_file, "w") as out:
    out.write(f"{count}\n")
print(f"{netlist}: {count} scan flops")
