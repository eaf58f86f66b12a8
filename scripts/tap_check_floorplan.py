#!/usr/bin/env python3
import argparse
import math
import re
import sys

import check_floorplan
import layout_files
import utilization

MARGIN = 1.08
SITE = 0.054
ROW = 0.27
TARGET = 0.64
HALO = 1.08
OUTPUT_STRIP = 5.0
LANE_GAP = 2.16
LANE_STEP_X = 0.432
LANE_STEP_Y = 2.16
TAP_AREA = 0.108 * 0.27
GRID = 0.0005


def read_derivation(path):
    """Figures of the floorplan report that the outline is derived from."""
    with open(path) as handle:
        text = handle.read()
    patterns = {
        "top": r"^top cells after scan ([\d.]+) um2",
        "block": r"^block cells after scan ([\d.]+) um2",
        "memories": r"^memories ([\d.]+) um2",
        "height": r"^solved height ([\d.]+) um",
        "width": r"^solved height [\d.]+ um, width ([\d.]+) um",
    }
    figures = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise SystemExit("%s: no line for the %s figure" % (path, name))
        figures[name] = float(match.group(1))
    return figures


def core_area(width, height):
    return (width - 2 * MARGIN) * (height - 2 * MARGIN) - 0.4 * width * 0.35 * height


def solve_height(fixed):
    low, high = 50.0, 1000.0
    while high - low > 1e-6:
        height = (low + high) / 2
        width = 1.6 * height
        core = core_area(width, height)
        taps = core / ROW * (1.0 / 50 + 2.0 / width) * TAP_AREA
        if fixed + taps > TARGET * core:
            low = height
        else:
            high = height
    return high


def check_derivation(report, figures, width, height, notch):
    fixed = figures["top"] + 2 * figures["block"] + figures["memories"]
    solved = solve_height(fixed)
    report.check("solved height", abs(solved - figures["height"]) < 0.001,
                 "%.3f um from the report's areas, %.3f um reported" % (solved, figures["height"]))
    expected_height = round(solved / ROW) * ROW
    expected_width = round(1.6 * solved / SITE) * SITE
    good = abs(width - expected_width) < GRID and abs(height - expected_height) < GRID
    report.check("derived size", good, "%.3f x %.3f um in the DEF, %.3f x %.3f um derived" % (
        width, height, expected_width, expected_height))
    if notch:
        expected = (round(0.6 * expected_width / SITE) * SITE, round(0.65 * expected_height / ROW) * ROW)
        good = abs(notch[0] - expected[0]) < GRID and abs(notch[1] - expected[1]) < GRID
        report.check("derived notch", good, "corner at %.3f %.3f, %.3f %.3f derived" % (notch[0], notch[1], *expected))
    core = core_area(width, height)
    taps = core / ROW * (1.0 / 50 + 2.0 / width) * TAP_AREA
    share = (fixed + taps) / core
    report.check("derived share", abs(share - TARGET) < 0.005, "%.2f%% of the L core" % (100 * share))


def lane_index(name):
    match = re.match(r"lane\D*(\d+)", name)
    return int(match.group(1)) if match else -1


def check_lanes(report, design, sizes, width, notch):
    lanes = sorted((c for c in design.components.values() if c.master == "mdr_lane_back"), key=lambda c: -lane_index(c.name))
    report.check("block count", len(lanes) == 2 and [lane_index(c.name) for c in lanes] == [1, 0],
                 "%d instances of mdr_lane_back" % len(lanes))
    if len(lanes) != 2 or not notch:
        return
    lane_width, lane_height, _ = sizes["mdr_lane_back"]
    x = math.floor(((width - MARGIN) - HALO - lane_width) / LANE_STEP_X + 1e-6) * LANE_STEP_X
    y = math.ceil((MARGIN + OUTPUT_STRIP + HALO) / LANE_STEP_Y - 1e-6) * LANE_STEP_Y
    places = []
    for component in lanes:
        good = abs(component.x - x) < GRID and abs(component.y - y) < GRID and component.orient == "N"
        places.append(good)
        report.check("block place", good, "%s at %.3f %.3f %s, %.3f %.3f N expected" % (
            component.name, component.x, component.y, component.orient, x, y))
        y += lane_height + LANE_GAP
    fixed = all(c.status in ("FIRM", "FIXED") for c in lanes)
    report.check("block status", fixed, " ".join("%s %s" % (c.name, c.status) for c in lanes))

    zones = [(c.x - HALO + GRID, c.y - HALO + GRID, c.x + lane_width + HALO - GRID, c.y + lane_height + HALO - GRID)
             for c in lanes]
    short_leg_core = (notch[0] + MARGIN, MARGIN, width - MARGIN, notch[1] - MARGIN)
    inside = all(zone[0] >= short_leg_core[0] - GRID and zone[1] >= short_leg_core[1] - GRID
                 and zone[2] <= short_leg_core[2] + GRID and zone[3] <= short_leg_core[3] + GRID for zone in zones)
    report.check("block halos", inside, "both halos inside the short leg's core" if inside else
                 "a halo leaves the short leg's core")
    names = {c.name for c in lanes}
    intruders = [c.name for c in design.components.values() if c.status != "UNPLACED" and c.name not in names
                 and any(check_floorplan.overlaps(check_floorplan.macro_box(c, sizes), zone) for zone in zones)]
    report.check("block keep-out", not intruders, "%d instances within the blocks' halos%s" % (
        len(intruders), ", such as " + intruders[0] if intruders else ""))


def block_cells(design, sizes):
    """Standard-cell area of one block instance, taps and physical cells left out, as the derivation counts it."""
    unknown = sorted({c.master for c in design.components.values() if c.master not in sizes})
    if unknown:
        raise ValueError("no LEF size for " + ", ".join(unknown))
    return sum(sizes[c.master][0] * sizes[c.master][1] for c in design.components.values()
               if not c.master.startswith(utilization.PHYSICAL + ("TAPCELL",)))


def check_utilization(report, label, design, block, sizes, bounds):
    """Utilization of the L measured from the DEF, each block counted by its own cells as the specification counts it."""
    try:
        core, areas = utilization.measure(design, sizes)
        lanes = [c for c in design.components.values() if c.master == "mdr_lane_back"]
        outline = sizes["mdr_lane_back"][0] * sizes["mdr_lane_back"][1]
        cells = block_cells(block, sizes)
    except (ValueError, KeyError) as error:
        report.check(label, False, "cannot measure: %s" % error)
        return
    used = areas["cells"] + areas["taps"] + areas["macros"] - len(lanes) * outline + len(lanes) * cells
    share = used / core
    low, high = bounds
    report.check(label, len(lanes) == 2 and low <= share <= high,
                 "%.1f%% of the L core, measured with %d blocks of %.1f um2 of cells (%.0f to %.0f%%)" % (
                     100 * share, len(lanes), cells, 100 * low, 100 * high))


def main():
    parser = argparse.ArgumentParser(description="the tap's outline as derived, its utilization, blocks, memories, "
                                     "pins and layers")
    parser.add_argument("def_file", help="the placed DEF")
    parser.add_argument("--derivation", required=True, help="the floorplan report")
    parser.add_argument("--lef", required=True, help="the block's LEF")
    parser.add_argument("--floorplan", required=True, help="the tap's floorplan DEF")
    parser.add_argument("--block-floorplan", required=True, help="the block's floorplan DEF")
    parser.add_argument("--block-placed", required=True, help="the block's placed DEF")
    parser.add_argument("--routed", required=True, help="the routed DEF, whose signal wires are checked")
    parser.add_argument("--flow", nargs="+", required=True, help="the tap's layout scripts")
    args = parser.parse_args()

    design = layout_files.read_def(args.def_file)
    sizes = layout_files.read_lef_sizes(layout_files.platform_lefs() + [args.lef])
    report = check_floorplan.Report()
    check_utilization(report, "starting util", layout_files.read_def(args.floorplan),
                      layout_files.read_def(args.block_floorplan), sizes, check_floorplan.STARTING_UTILIZATION)
    check_utilization(report, "placed util", design, layout_files.read_def(args.block_placed), sizes,
                      check_floorplan.PLACED_UTILIZATION)

    width, height, notch = utilization.outline(design)
    check_floorplan.check_outline(report, width, height, notch)
    check_derivation(report, read_derivation(args.derivation), width, height, notch)
    check_lanes(report, design, sizes, width, notch)
    if notch:
        check_floorplan.check_notch_empty(report, design, sizes, notch)
        boxes = check_floorplan.check_macros(report, design, sizes, width, height, notch)
        check_floorplan.check_pins(report, design, width, height, notch, boxes)
    check_floorplan.check_layers(report, layout_files.read_def(args.routed), args.flow)

    print("%d checks failed" % report.failed if report.failed else "all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
