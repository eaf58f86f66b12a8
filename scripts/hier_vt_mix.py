#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import layout_files
from vt_mix import CLASSES, RVT_LEAST, SLVT_MOST, threshold

SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    """Master of every component, read from the COMPONENTS section alone, since a routed top's DEF is large."""
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return found
            fields = line.split()
            if fields and fields[0] == "-":
                if len(fields) < 3:
                    raise ValueError("%s: unparsed component: %s" % (path, line.strip()))
                found.append(fields[2])
    raise ValueError("%s: no complete COMPONENTS section" % path)


def count(path, leakage, missing):
    """Cells, leakage (pW) by class, and the instances by master of the cells of no class."""
    counts = {name: 0 for name, _ in CLASSES}
    power = {name: 0.0 for name, _ in CLASSES}
    others = {}
    for master in masters(path):
        if master.startswith(SKIPPED):
            continue
        name = threshold(master)
        if name is None:
            others[master] = others.get(master, 0) + 1
            continue
        counts[name] += 1
        if master in leakage:
            power[name] += leakage[master]
        else:
            missing.add(master)
    return counts, power, others


def main():
    parser = argparse.ArgumentParser(description="cells and typical leakage by threshold voltage over a top and its blocks")
    parser.add_argument("top_def")
    parser.add_argument("block_def")
    parser.add_argument("--block", default="mdr_lane_back", help="the block's master in the top")
    parser.add_argument("--liberty", nargs="*", default=None, help="typical Liberty files of the cells")
    args = parser.parse_args()

    libraries = args.liberty
    if libraries is None:
        folder = os.path.join(layout_files.platform_dir(), "lib", "NLDM")
        libraries = sorted(glob.glob(folder + "/asap7sc7p5t_*_[RLS]*VT_TT_nldm_*.lib*"))
    leakage = layout_files.read_liberty_leakage(libraries)
    missing = set()
    try:
        top_counts, top_power, top_others = count(args.top_def, leakage, missing)
        block_counts, block_power, block_others = count(args.block_def, leakage, missing)
    except (OSError, ValueError) as error:
        print("cannot read the layouts: %s" % error)
        return 1
    copies = top_others.get(args.block, 0)

    if missing:
        print("no typical leakage for %s" % ", ".join(sorted(missing)))
        return 1
    if not copies:
        print("%s places no %s" % (args.top_def, args.block))
        return 1
    if block_others:
        print("%s holds cells of no threshold class: %s" % (args.block_def, ", ".join(sorted(block_others))))
        return 1
    if not sum(top_counts.values()) or not sum(block_counts.values()):
        print("no standard cells found")
        return 1

    print("%s: %d cells, %s: %d cells in each of %d copies" % (
        args.top_def, sum(top_counts.values()), args.block_def, sum(block_counts.values()), copies))
    counts = {name: top_counts[name] + copies * block_counts[name] for name, _ in CLASSES}
    power = {name: top_power[name] + copies * block_power[name] for name, _ in CLASSES}
    total = sum(counts.values())
    total_power = sum(power.values())
    print("%-6s %8s %8s %8s %7s %14s %7s" % ("class", "top", "block", "tap", "share", "leakage (nW)", "share"))
    for name, _ in CLASSES:
        print("%-6s %8d %8d %8d %6.1f%% %14.1f %6.1f%%" % (
            name, top_counts[name], block_counts[name], counts[name], 100.0 * counts[name] / total,
            power[name] / 1e3, 100.0 * power[name] / total_power))
    print("%-6s %8d %8d %8d %7s %14.1f" % ("all", sum(top_counts.values()), sum(block_counts.values()), total, "",
                                          total_power / 1e3))

    slvt = counts["SLVT"] / total
    rvt = counts["RVT"] / total
    failed = slvt > SLVT_MOST or rvt < RVT_LEAST
    print("%s  tap SLVT %.1f%% (at most %.0f%%), RVT %.1f%% (at least %.0f%%)" % (
        "FAIL" if failed else "PASS", 100 * slvt, 100 * SLVT_MOST, 100 * rvt, 100 * RVT_LEAST))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
