#!/usr/bin/env python3
import argparse
import re
import sys

import feed_points


def read_outline(path):
    """Width, height and notch corner of the L from the DEF's die area, in um."""
    units = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            raise SystemExit("%s has no DIEAREA" % path)
    if len(points) != 6:
        raise SystemExit("%s: the die is not an L (%d corners)" % (path, len(points)))
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        raise SystemExit("%s: no notch corner inside the die" % path)
    return width, height, inner[0]


def main():
    parser = argparse.ArgumentParser(description="feed points of the chip's bump array on the tap's M9 straps")
    parser.add_argument("def_file")
    parser.add_argument("--offset", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--vss-offset", nargs=2, type=float, metavar=("X", "Y"))
    args = parser.parse_args()

    width, height, (notch_x, notch_y) = read_outline(args.def_file)
    feed_points.WIDTH = width
    feed_points.HEIGHT = height
    feed_points.NOTCH_X = notch_x
    feed_points.NOTCH_Y = notch_y
    feed_points.LAID.update(feed_points.read_straps(args.def_file))
    print(feed_points.sources_toml({"VDD": args.offset, "VSS": args.vss_offset or args.offset}))
    return 0


if __name__ == "__main__":
    sys.exit(main())
