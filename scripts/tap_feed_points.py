#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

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


def rank(folder, log):
    """Each alignment's drop on each rail from the analysis log, highest first; None for a rail
    that was not searched."""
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
            missing = [name for name in names if name != "-" and name not in drops]
            if missing:
                raise SystemExit("no drop for %s in %s" % (", ".join(missing), log))
            values = [None if name == "-" else drops[name] for name in names]
            table.append((max(value for value in values if value is not None), float(offset_x), float(offset_y), values))
    table.sort(key=lambda entry: -entry[0])
    return table


def write_window(folder, steps, window, rails):
    """Source files of the given rails for the offsets inside a window, as feed_points.write_sources
    does for a whole period; index.tsv maps each offset to its files, '-' for a rail left out."""
    offsets = [[round(float(value), 3) for value in numpy.arange(first, last + 1e-9, step)]
               for (first, last), step in zip((window[0:2], window[2:4]), steps)]
    os.makedirs(folder, exist_ok=True)
    written = {}
    with open(os.path.join(folder, "index.tsv"), "w") as index:
        for offset_x in offsets[0]:
            for offset_y in offsets[1]:
                names = []
                for rail in feed_points.RAIL_SHIFT:
                    if rail not in rails:
                        names.append("-")
                        continue
                    points = tuple(feed_points.feeds(rail, offset_x, offset_y))
                    if (rail, points) not in written:
                        name = "%03d_%s" % (len(written), rail)
                        with open(os.path.join(folder, name + ".src"), "w") as source:
                            for x, y in points:
                                source.write("%.3f, %.3f, %g, %g\n" % (x, y, feed_points.SOURCE_SIZE, feed_points.VOLTS[rail]))
                        written[(rail, points)] = name
                    names.append(written[(rail, points)])
                index.write("%.2f\t%.2f\t%s\n" % (offset_x, offset_y, "\t".join(names)))
    return len(written)


def main():
    parser = argparse.ArgumentParser(description="feed points of the chip's bump array on the tap's M9 straps")
    parser.add_argument("def_file")
    parser.add_argument("--offset", nargs=2, type=float, metavar=("X", "Y"))
    parser.add_argument("--vss-offset", nargs=2, type=float, metavar=("X", "Y"))
    parser.add_argument("--sources", metavar="DIR", help="write the drop analysis's source files for every alignment")
    parser.add_argument("--step", nargs=2, type=float, default=(0.9, 1.0), metavar=("X", "Y"))
    parser.add_argument("--rank", metavar="LOG", help="rank the alignments written to --sources by the analysis log")
    parser.add_argument("--keep", type=int, default=12)
    parser.add_argument("--rail", action="append", choices=sorted(feed_points.RAIL_SHIFT),
                        help="with --window, write this rail's files only")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "X1", "Y0", "Y1"),
                        help="search only these offsets, for a finer step around a worst alignment")
    args = parser.parse_args()

    width, height, (notch_x, notch_y) = read_outline(args.def_file)
    feed_points.WIDTH = width
    feed_points.HEIGHT = height
    feed_points.NOTCH_X = notch_x
    feed_points.NOTCH_Y = notch_y
    feed_points.LAID.update(feed_points.read_straps(args.def_file))
    if args.sources and args.rank:
        table = rank(args.sources, args.rank)
        print("%d alignments" % len(table))
        print("%8s %8s %8s %8s" % ("x um", "y um", "VDD %", "VSS %"))
        for rail, column in (("VDD", 0), ("VSS", 1)):
            searched = [entry for entry in table if entry[3][column] is not None]
            if searched:
                worst = max(searched, key=lambda entry: entry[3][column])
                print("worst %s at %.2f %.2f: %.3f%%" % (rail, worst[1], worst[2], worst[3][column]))
        for worst, offset_x, offset_y, drops in table[:args.keep]:
            print("%8.2f %8.2f %8s %8s" % (offset_x, offset_y, *["-" if drop is None else "%.3f" % drop for drop in drops]))
        return 0
    if args.sources and args.window:
        count = write_window(args.sources, args.step, args.window, args.rail or list(feed_points.RAIL_SHIFT))
        print("%d source files in the window, x step %g um, y step %g um" % (count, *args.step))
        return 0
    if args.sources:
        count = feed_points.write_sources(args.sources, *args.step)
        print("%d source files, x step %g um, y step %g um" % (count, *args.step))
        return 0
    if args.offset is None:
        parser.error("give --offset, --sources or --rank")
    print(feed_points.sources_toml({"VDD": args.offset, "VSS": args.vss_offset or args.offset}))
    return 0


if __name__ == "__main__":
    sys.exit(main())
