#!/usr/bin/env python3
"""The lane block's floorplan targets, read from its placed DEF, its routed DEF and its layout scripts.

The figures are the specification's (section Short leg and block size, section Block pins, section
Power grids): a rectangle of 2,080 sites by 216 rows with a 0.54 um core margin, 67.1% starting
utilization, inputs on the west edge on M4 with clk near the middle, outputs on the west third of
the south edge on M5, supply pins on M8 only and signals on M7 and below. The block holds no macro,
so its keep-out is the core margin, which no cell may cross.
"""
import argparse
import re
import sys

import check_floorplan
import layout_files
import utilization

SITE = 0.054
ROW = 0.27
SITES = 2080
ROWS = 216
MARGIN = 0.54
GRID = 0.0005
TOLERANCE = 0.01
STARTING_UTILIZATION = 0.671
STARTING_TOLERANCE = 0.005
PLACED_UTILIZATION = (0.666, 0.75)
CLOCK_WINDOW = 0.05
INPUT_LAYER = "M4"
OUTPUT_LAYER = "M5"
SUPPLY_LAYER = "M8"
STRAP_CLEARANCE = 0.2


def check_outline(report, design):
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    good = (len(design.die) == 4 and xs[0] == 0 and ys[0] == 0
            and abs(width - SITES * SITE) < GRID and abs(height - ROWS * ROW) < GRID)
    report.check("outline", good, "%d corners, %.3f x %.3f um (%.3f x %.3f wanted)" % (
        len(design.die), width, height, SITES * SITE, ROWS * ROW))
    return width, height


def check_core(report, design, sizes, width, height):
    """Rows start at the core margin on every edge, and no cell crosses it."""
    if not design.rows:
        report.check("core margin", False, "no rows")
        return
    left = min(row[1] for row in design.rows)
    bottom = min(row[2] for row in design.rows)
    right = max(row[1] + row[3] * row[5] for row in design.rows)
    top = max(row[2] for row in design.rows) + ROW
    good = (abs(left - MARGIN) < GRID and abs(bottom - MARGIN) < GRID
            and abs(width - MARGIN - right) < GRID and abs(height - MARGIN - top) < GRID)
    report.check("core margin", good, "rows from %.3f %.3f to %.3f %.3f um (%.2f um margin wanted)" % (
        left, bottom, right, top, MARGIN))
    core = (MARGIN - GRID, MARGIN - GRID, width - MARGIN + GRID, height - MARGIN + GRID)
    outside = []
    for component in design.components.values():
        if component.status == "UNPLACED" or component.master not in sizes:
            continue
        box = check_floorplan.macro_box(component, sizes)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(component.name)
    report.check("edge keep-out", not outside, "%d cells within %.2f um of the die edge%s" % (
        len(outside), MARGIN, ", such as " + outside[0] if outside else ""))


def check_utilization(report, design, sizes, stage):
    try:
        core, areas = utilization.measure(design, sizes)
    except ValueError as error:
        report.check("utilization", False, str(error))
        return
    share = sum(areas.values()) / core
    if stage == "floorplan":
        low, high = STARTING_UTILIZATION - STARTING_TOLERANCE, STARTING_UTILIZATION + STARTING_TOLERANCE
    else:
        low, high = PLACED_UTILIZATION
    report.check("utilization", low <= share <= high, "%.1f%% of the core, measured (%.1f to %.1f%%)" % (
        100 * share, 100 * low, 100 * high))


def check_pins(report, design, width, height, straps):
    inputs = []
    outputs = []
    unplaced = []
    other = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.boxes:
            unplaced.append(pin.name)
        elif pin.direction == "INPUT":
            inputs.append(pin)
        elif pin.direction == "OUTPUT":
            outputs.append(pin)
        else:
            other.append(pin.name)
    report.check("pins placed", not unplaced and not other and inputs and outputs,
                 "%d inputs, %d outputs, %d unplaced, %d of another direction" % (
                     len(inputs), len(outputs), len(unplaced), len(other)))

    misplaced = []
    for pin in inputs:
        box = pin.boxes[0]
        if abs(box[0]) >= TOLERANCE or pin.layers != [INPUT_LAYER] or not 0 <= box[1] <= box[3] <= height:
            misplaced.append(pin.name)
    for pin in outputs:
        box = pin.boxes[0]
        centre = (box[0] + box[2]) / 2
        if abs(box[1]) >= TOLERANCE or pin.layers != [OUTPUT_LAYER] or not 0 <= centre <= width / 3:
            misplaced.append(pin.name)
    report.check("pin sides", not misplaced, "%d pins off their edge or layer%s (inputs west on %s, outputs on "
                 "the south edge's west third on %s)" % (len(misplaced), ", such as " + misplaced[0] if misplaced
                                                          else "", INPUT_LAYER, OUTPUT_LAYER))

    clock = design.pins.get("clk")
    if clock and clock.boxes:
        y = (clock.boxes[0][1] + clock.boxes[0][3]) / 2
        good = abs(y - height / 2) <= CLOCK_WINDOW * height
        report.check("clock pin", good, "clk at y = %.3f um, middle %.3f um" % (y, height / 2))
    else:
        report.check("clock pin", False, "no placed clk pin")
    if inputs:
        ys = [(pin.boxes[0][1] + pin.boxes[0][3]) / 2 for pin in inputs]
        spread = (max(ys) - min(ys)) / height
        report.check("input spread", spread >= 0.9, "inputs from y = %.2f to %.2f um, %.0f%% of the height" % (
            min(ys), max(ys), 100 * spread))

    clashes = [pin.name for pin in outputs if any(
        left - STRAP_CLEARANCE < (pin.boxes[0][0] + pin.boxes[0][2]) / 2 < right + STRAP_CLEARANCE for left, right in straps)]
    report.check("pin straps", bool(straps) and not clashes, "%d output pins within %.1f um of the %d %s straps' "
                 "columns" % (len(clashes), STRAP_CLEARANCE, len(straps), OUTPUT_LAYER))


def read_straps(path, layer):
    """Left and right edges of the upright supply stripes on a layer, read from the DEF's special nets."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS", start)
    if start < 0 or end < 0:
        return []
    pattern = r"\b%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" % layer
    straps = set()
    for width, x0, y0, x1, y1 in re.findall(pattern, text[start:end]):
        if x0 == x1 and y0 != y1:
            half = int(width) / 2
            straps.add(((int(x0) - half) / units, (int(x0) + half) / units))
    return sorted(straps)


def check_supply(report, design):
    supply = {pin.use: pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")}
    layers = sorted({layer for pin in supply.values() for layer in pin.layers})
    good = set(supply) == {"POWER", "GROUND"} and layers == [SUPPLY_LAYER]
    report.check("supply pins", good, "%s on %s" % (" and ".join(sorted(pin.name for pin in supply.values()))
                                                    or "no supply pins", " ".join(layers) or "no layer"))


def main():
    parser = argparse.ArgumentParser(description="the lane block's outline, keep-out, utilization, pins and layers")
    parser.add_argument("def_file", help="the placed (or floorplan) DEF")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--routed", required=True, help="the routed DEF, whose signal wires are checked")
    parser.add_argument("--flow", nargs="+", required=True, help="the block's layout scripts")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    design = layout_files.read_def(args.def_file)
    routed = layout_files.read_def(args.routed)
    sizes = layout_files.read_lef_sizes(args.lef or layout_files.platform_lefs())
    report = check_floorplan.Report()

    width, height = check_outline(report, design)
    check_core(report, design, sizes, width, height)
    check_utilization(report, design, sizes, args.stage)
    check_pins(report, design, width, height, read_straps(args.def_file, OUTPUT_LAYER))
    check_supply(report, design)
    check_floorplan.check_layers(report, routed, args.flow)

    print("%d checks failed" % report.failed if report.failed else "all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
