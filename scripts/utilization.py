#!/usr/bin/env python3
import argparse
import sys

import layout_files

PHYSICAL = ("FILLER", "DECAP")


def outline(design):
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    width = xs[-1] - xs[0]
    height = ys[-1] - ys[0]
    notch = None
    if len(design.die) == 6:
        notch_x = xs[1]
        notch_y = ys[1]
        notch = (notch_x, notch_y, xs[-1], ys[-1])
    return width, height, notch


def core_margin(design):
    return min(row[1] for row in design.rows) - min(x for x, _ in design.die)


def measure(design, sizes):
    width, height, notch = outline(design)
    margin = core_margin(design)
    core = (width - 2 * margin) * (height - 2 * margin)
    if notch:
        core -= (notch[2] - notch[0]) * (notch[3] - notch[1])
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = sorted({c.master for c in design.components.values() if c.master not in sizes})
    if unknown:
        raise ValueError("no LEF size for " + ", ".join(unknown))
    for component in design.components.values():
        if component.master.startswith(PHYSICAL):
            continue
        size_x, size_y, kind = sizes[component.master]
        if kind.startswith("BLOCK"):
            areas["macros"] += size_x * size_y
        elif component.master.startswith("TAPCELL"):
            areas["taps"] += size_x * size_y
        else:
            areas["cells"] += size_x * size_y
    return core, areas


def main():
    parser = argparse.ArgumentParser(description="utilization of the L core")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()
    design = layout_files.read_def(args.def_file)
    sizes = layout_files.read_lef_sizes(args.lef or layout_files.platform_lefs())
    try:
        core, areas = measure(design, sizes)
    except ValueError as error:
        print(error)
        return 1
    total = sum(areas.values())
    print("core area       %10.1f um2" % core)
    for name, area in areas.items():
        print("%-15s %10.1f um2" % (name, area))
    print("utilization     %10.1f %%" % (100 * total / core))
    return 0


if __name__ == "__main__":
    sys.exit(main())
