#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import layout_files

CLASSES = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
SLVT_MOST = 0.32
RVT_LEAST = 0.30


def threshold(master):
    for name, suffix in CLASSES:
        if master.endswith("ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="cells and typical leakage by threshold voltage")
    parser.add_argument("def_file")
    parser.add_argument("--liberty", nargs="*", default=None, help="typical Liberty files of the cells")
    args = parser.parse_args()

    libraries = args.liberty
    if libraries is None:
        folder = os.path.join(layout_files.platform_dir(), "lib", "NLDM")
        libraries = sorted(glob.glob(folder + "/asap7sc7p5t_*_[RLS]*VT_TT_nldm_*.lib*"))
    leakage = layout_files.read_liberty_leakage(libraries)
    design = layout_files.read_def(args.def_file)

    counts = {name: 0 for name, _ in CLASSES}
    power = {name: 0.0 for name, _ in CLASSES}
    missing = set()
    for component in design.components.values():
        master = component.master
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = threshold(master)
        if name is None:
            continue
        counts[name] += 1
        if master in leakage:
            power[name] += leakage[master]
        else:
            missing.add(master)

    total = sum(counts.values())
    if not total or missing:
        print("no typical leakage for %s" % ", ".join(sorted(missing)) if missing else "no standard cells found")
        return 1
    total_power = sum(power.values())
    print("%-6s %8s %7s %14s %7s" % ("class", "cells", "share", "leakage (nW)", "share"))
    for name, _ in CLASSES:
        print("%-6s %8d %6.1f%% %14.1f %6.1f%%" % (
            name, counts[name], 100.0 * counts[name] / total, power[name] / 1e3, 100.0 * power[name] / total_power))
    print("%-6s %8d %7s %14.1f" % ("all", total, "", total_power / 1e3))

    slvt = counts["SLVT"] / total
    rvt = counts["RVT"] / total
    failed = slvt > SLVT_MOST or rvt < RVT_LEAST
    print("%s  SLVT %.1f%% (at most %.0f%%), RVT %.1f%% (at least %.0f%%)" % (
        "FAIL" if failed else "PASS", 100 * slvt, 100 * SLVT_MOST, 100 * rvt, 100 * RVT_LEAST))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
