import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from hier_scan import SEPARATOR  # noqa: E402
from scan_chains import NetlistError, read_description  # noqa: E402

parser = argparse.ArgumentParser(description="a position on a chain that lies inside a block's segment")
parser.add_argument("description")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--offset", type=int, default=100, help="flops after the segment's first")
args = parser.parse_args()

try:
    header, chains = read_description(args.description)
except (NetlistError, OSError, ValueError) as error:
    sys.exit(f"block position: {error}")
if not 0 <= args.chain < len(chains):
    sys.exit(f"block position: {args.description} has no chain {args.chain}")

# two later flops must stay in the segment, for the swap
flops = chains[args.chain]["flops"]
inside = [position for position, (flop, inverts) in enumerate(flops, 1) if SEPARATOR in flop]
if not inside:
    sys.exit(f"block position: chain {args.chain} passes no block")
position = inside[0] + args.offset
if position + 2 not in inside:
    sys.exit(f"block position: chain {args.chain}'s segment is shorter than {args.offset + 3} flops")
print(position)
