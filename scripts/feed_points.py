#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import numpy

WIDTH = 279.990
HEIGHT = 174.960
NOTCH_X = 167.994
NOTCH_Y = 113.670
MARGIN = 1.08

# bump array of the chip, each rail's columns 18 um apart
PITCH_X = 43.2
PITCH_Y = 50.0
RAIL_SHIFT = {"VDD": 0.0, "VSS": 18.0}

# M9 straps of flow/power_grid.tcl, 2 um wide
STRAP_PITCH = 10.8
STRAP_HALF = 1.0
STRAP_CENTRE = {"VDD": 8.68, "VSS": 5.08}

CENTRED = (8.68, 12.5)


def inside(x, y):
    return 0.0 <= x <= WIDTH and 0.0 <= y <= HEIGHT and not (x > NOTCH_X and y > NOTCH_Y)


# M9 straps read from a DEF, in place of the ones above
LAID = {}


def straps(rail):
    if LAID:
        return LAID[rail]
    centre = STRAP_CENTRE[rail]
    found = []
    while centre + STRAP_HALF <= WIDTH - MARGIN:
        long_part = centre + STRAP_HALF <= NOTCH_X - MARGIN
        found.append((centre, MARGIN, HEIGHT - MARGIN if long_part else NOTCH_Y - MARGIN))
        centre = round(centre + STRAP_PITCH, 3)
    return found


def read_straps(path):
    """Each rail's vertical M9 wires in the DEF's special nets, as (x, bottom, top) in um."""
    units = None
    net = None
    found = {rail: set() for rail in RAIL_SHIFT}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                break
        for line in text:
            if line.startswith("END SPECIALNETS"):
                break
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            if net not in found or not re.search(r"\bM9\s+\d+\s+\+\s+SHAPE\s+STRIPE\b", line):
                continue
            ends = point.findall(line)
            if len(ends) != 2:
                raise SystemExit("%s: cannot read the M9 wire '%s'" % (path, line.strip()))
            (x1, y1), (x2, y2) = ends
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            found[net].add((int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    if units is None:
        raise SystemExit("%s has no UNITS DISTANCE MICRONS" % path)
    for rail, wires in found.items():
        if not wires:
            raise SystemExit("%s has no vertical M9 wire on %s" % (path, rail))
    return {rail: sorted(wires) for rail, wires in found.items()}


def feed_point(rail, x, y):
    """The point on the nearest M9 strap of the rail, for a bump centred at (x, y) in the L."""
    best = None
    for centre, bottom, top in straps(rail):
        point = (centre, min(max(y, bottom), top))
        distance = math.hypot(point[0] - x, point[1] - y)
        if best is None or distance < best[0]:
            best = (distance, point)
    return best[1]


def bumps(rail, offset_x, offset_y):
    first_x = (offset_x + RAIL_SHIFT[rail]) % PITCH_X
    columns = numpy.arange(first_x, WIDTH + 1e-9, PITCH_X)
    rows = numpy.arange(offset_y % PITCH_Y, HEIGHT + 1e-9, PITCH_Y)
    return [(round(float(x), 3), round(float(y), 3)) for x in columns for y in rows if inside(x, y)]


def feeds(rail, offset_x, offset_y):
    return [feed_point(rail, x, y) for x, y in bumps(rail, offset_x, offset_y)]


VOLTS = {"VDD": 0.7, "VSS": 0.0}
SOURCE_SIZE = 2.0


def write_sources(folder, step_x, step_y):
    """Source files of the drop analysis for every alignment on the grid of steps, one for each
    distinct set of feed points of a rail; index.tsv maps each alignment to its files."""
    os.makedirs(folder, exist_ok=True)
    written = {}
    with open(os.path.join(folder, "index.tsv"), "w") as index:
        for offset_x in numpy.arange(0.0, PITCH_X - 1e-9, step_x):
            for offset_y in numpy.arange(0.0, PITCH_Y - 1e-9, step_y):
                names = []
                for rail in RAIL_SHIFT:
                    points = tuple(feeds(rail, offset_x, offset_y))
                    if (rail, points) not in written:
                        name = "%03d_%s" % (len(written), rail)
                        with open(os.path.join(folder, name + ".src"), "w") as source:
                            for x, y in points:
                                source.write("%.3f, %.3f, %g, %g\n" % (x, y, SOURCE_SIZE, VOLTS[rail]))
                        written[(rail, points)] = name
                    names.append(written[(rail, points)])
                index.write("%.2f\t%.2f\t%s\n" % (offset_x, offset_y, "\t".join(names)))
    return len(written)


def rank(folder, log):
    """Worst drop of each alignment from the analysis log, highest first."""
    drops = {}
    current = None
    with open(log) as text:
        for line in text:
            if line.startswith("alignment "):
                current = line.split()[1]
            elif line.startswith("Percentage drop") and current:
                drops[current] = float(line.split(":")[1].split()[0])
                current = None
    table = []
    with open(os.path.join(folder, "index.tsv")) as index:
        for line in index:
            offset_x, offset_y, *names = line.split()
            missing = [name for name in names if name not in drops]
            if missing:
                raise SystemExit("no drop for %s in %s" % (", ".join(missing), log))
            table.append((max(drops[name] for name in names), float(offset_x), float(offset_y),
                          [drops[name] for name in names]))
    table.sort(key=lambda entry: -entry[0])
    return table


def sources_toml(offsets):
    lines = []
    for rail in RAIL_SHIFT:
        points = ['["M9", %.2f, %.2f]' % point for point in feeds(rail, *offsets[rail])]
        lines.append("sources.%s = [" % rail)
        for first in range(0, len(points), 3):
            lines.append("  " + ", ".join(points[first:first + 3]) + ",")
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="feed points of the bump array at an alignment, and the search for its least favourable one")
    parser.add_argument("--offset", nargs=2, type=float, metavar=("X", "Y"),
                        help="first VDD column and first row of the array, in um (centred: %g %g)" % CENTRED)
    parser.add_argument("--vss-offset", nargs=2, type=float, metavar=("X", "Y"),
                        help="another alignment for the VSS feed points (default: --offset)")
    parser.add_argument("--sources", metavar="DIR", help="write the drop analysis's source files for every alignment")
    parser.add_argument("--step", nargs=2, type=float, default=(0.9, 1.0), metavar=("X", "Y"))
    parser.add_argument("--rank", nargs=2, metavar=("DIR", "LOG"), help="rank the alignments by the analysis log")
    parser.add_argument("--keep", type=int, default=12)
    parser.add_argument("--def", dest="def_file", metavar="FILE",
                        help="take the M9 straps from this DEF (default: release 1.0's grid)")
    args = parser.parse_args()

    if args.def_file:
        LAID.update(read_straps(args.def_file))

    if args.sources:
        count = write_sources(args.sources, *args.step)
        print("%d source files, x step %g um, y step %g um" % (count, *args.step))
        return 0
    if args.rank:
        table = rank(*args.rank)
        print("%d alignments" % len(table))
        print("%8s %8s %8s %8s" % ("x um", "y um", "VDD %", "VSS %"))
        for worst, offset_x, offset_y, drops in table[:args.keep]:
            print("%8.2f %8.2f %8.3f %8.3f" % (offset_x, offset_y, *drops))
        return 0
    if args.offset is None:
        parser.error("give --offset, --sources or --rank")
    print(sources_toml({"VDD": args.offset, "VSS": args.vss_offset or args.offset}))
    return 0


if __name__ == "__main__":
    sys.exit(main())
