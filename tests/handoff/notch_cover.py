#!/usr/bin/env python3
"""Copy a block's LEF abstract with one layer obstructed over the whole bounding rectangle."""
import argparse
import re
import sys


def cover(text, layer):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE line")
    start = text.find("\n  OBS\n")
    if start < 0:
        raise ValueError("no OBS section")
    heading = "\n    LAYER %s ;\n" % layer
    at = text.find(heading, start)
    if at < 0:
        raise ValueError("no obstruction on %s" % layer)
    rect = "      RECT 0.000 0.000 %s %s ;\n" % size.groups()
    at += len(heading)
    return text[:at] + rect + text[at:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("layer")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.lef) as handle:
            text = cover(handle.read(), args.layer)
    except (OSError, ValueError) as error:
        print("notch_cover: %s: %s" % (args.lef, error), file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print("%s: %s obstructed over the whole bounding rectangle" % (args.output, args.layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
