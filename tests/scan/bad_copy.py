import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("change", choices=["swap", "flip", "drop"])
parser.add_argument("description")
parser.add_argument("copy")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=400)
args = parser.parse_args()

with open(args.description) as handle:
    lines = handle.read().splitlines()

# lines of the chosen chain
try:
    start = lines.index(f"chain {args.chain}")
    end = lines.index(f"end chain {args.chain}")
except ValueError:
    sys.exit(f"{args.description}: no chain {args.chain}")
flops = [number for number in range(start, end) if lines[number].split()[0].isdigit()]
if args.position + 2 > len(flops):
    sys.exit(f"{args.description}: chain {args.chain} is shorter than {args.position + 2}")
first = flops[args.position - 1]
second = flops[args.position + 1]

# two flops swapped, one stage's polarity flipped, or one flop left out
# The swapped flops stand two apart, so that in chains of inverting stages they hold the same
# value after a flush and only the random words can tell them apart.
if args.change == "swap":
    one, two = lines[first].split(), lines[second].split()
    lines[first] = f"{one[0]} {one[1]} {two[2]}"
    lines[second] = f"{two[0]} {two[1]} {one[2]}"
    print(f"chain {args.chain}: {one[2]} and {two[2]} swapped at positions {args.position} and {args.position + 2}")
elif args.change == "flip":
    words = lines[first].split()
    words[1] = "keep" if words[1] == "invert" else "invert"
    lines[first] = " ".join(words)
    print(f"chain {args.chain}: {words[2]} at position {args.position} now {words[1]}")
else:
    dropped = lines[first].split()[2]
    del lines[first]
    for number in flops[args.position:]:
        words = lines[number - 1].split()
        lines[number - 1] = f"{int(words[0]) - 1} {words[1]} {words[2]}"
    length = next(number for number in range(start, end) if lines[number].startswith("length "))
    lines[length] = f"length {len(flops) - 1}"
    total = next(number for number in range(start) if lines[number].startswith("flops "))
    lines[total] = f"flops {int(lines[total].split()[1]) - 1}"
    print(f"chain {args.chain}: {dropped} left out from position {args.position}")

with open(args.copy, "w") as out:
    out.write("\n".join(lines) + "\n")
