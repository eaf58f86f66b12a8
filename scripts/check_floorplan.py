#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import re
import sys

import layout_files
import utilization

TOLERANCE = 0.01
NOTCH_PIN_SETBACK = 0.1
HALO = 1.0
CHANNEL = 15.0
BAND = 15.0
CHAINS = 16
ROW_HEIGHT = 0.27
TOP_SIGNAL_LAYER = 7
STARTING_UTILIZATION = (0.63, 0.65)
PLACED_UTILIZATION = (0.63, 0.75)
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB\d)")
SPARE_NAME = re.compile(r"^spare_(\w+?)_g(\d+)_\w+$")
SPARE_MIX = {"INVx2_ASAP7_75t_R": 2, "NAND2x1_ASAP7_75t_R": 2, "NOR2x1_ASAP7_75t_R": 2, "AO22x1_ASAP7_75t_R": 1,
             "SDFHx1_ASAP7_75t_R": 1, "BUFx4_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 1}
SPARE_GROUPS = 28
SPARE_REACH = 40.0


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, detail):
        print("%s  %-14s %s" % ("PASS" if good else "FAIL", name, detail))
        if not good:
            self.failed += 1


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def macro_box(component, sizes):
    width, height, _ = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def die_index(name):
    match = re.match(r"die\D*(\d+)", name)
    return int(match.group(1)) if match else -1


def check_outline(report, width, height, notch):
    report.check("outline", notch is not None, "L with six corners" if notch else "the die is not an L")
    if not notch:
        return
    ratio = width / height
    report.check("aspect", abs(ratio - 1.6) < 0.005 * 1.6, "%.3f x %.3f um, %.4f:1" % (width, height, ratio))
    notch_width = (notch[2] - notch[0]) / width
    notch_height = (notch[3] - notch[1]) / height
    good = abs(notch_width - 0.4) < 0.005 and abs(notch_height - 0.35) < 0.005
    report.check("notch", good, "top right, %.3f W by %.3f H" % (notch_width, notch_height))


def check_notch_empty(report, design, sizes, notch):
    inside = (notch[0] + TOLERANCE, notch[1] + TOLERANCE, notch[2], notch[3])
    rows = [row for row in design.rows
            if overlaps((row[1], row[2], row[1] + row[3] * row[5], row[2] + 0.27), inside)]
    report.check("notch rows", not rows, "%d rows reach into the notch" % len(rows))
    cells = []
    for component in design.components.values():
        if component.status == "UNPLACED":
            continue
        if overlaps(macro_box(component, sizes), inside):
            cells.append(component.name)
    report.check("notch cells", not cells, "%d instances in the notch%s" % (len(cells), ", such as " + cells[0] if cells else ""))
    wires = [shape for shape in design.special_shapes if overlaps(
        (shape[2], shape[3], shape[4] + 1e-6, shape[5] + 1e-6), inside)]
    report.check("notch wires", not wires, "%d wires and vias in the notch%s" % (
        len(wires), " (%s on %s)" % (wires[0][0], wires[0][1]) if wires else ""))


def check_macros(report, design, sizes, width, height, notch):
    margin = utilization.core_margin(design)
    columns = [c for c in design.components.values() if c.master == "fakeram_256x128"]
    lines = [c for c in design.components.values() if c.master == "fakeram_256x64"]
    report.check("macro count", len(columns) == 8 and len(lines) == 4,
                 "%d column-sum and %d line memories" % (len(columns), len(lines)))
    boxes = {}
    for component in columns + lines:
        boxes[component.name] = macro_box(component, sizes)

    placed = all(c.status in ("FIXED", "FIRM", "PLACED") for c in columns + lines)
    report.check("macro status", placed, "every memory is placed" if placed else "a memory is unplaced")

    columns.sort(key=lambda c: c.x)
    bottom = all(abs(boxes[c.name][1] - margin) < 0.1 for c in columns)
    report.check("column row", bottom, "on the bottom edge" if bottom else "a column-sum memory is off the bottom edge")
    lines.sort(key=lambda c: c.x)
    top = all(abs(boxes[c.name][3] - (height - margin)) < 0.1 for c in lines)
    left = all(boxes[c.name][2] <= notch[0] for c in lines) if notch else True
    report.check("line row", top and left, "on the top edge left of the notch" if top and left else "a line memory is off the top edge")

    for label, group in (("column", columns), ("line", lines)):
        order = [die_index(c.name) for c in group]
        report.check(label + " order", order == sorted(order) and -1 not in order, "dies " + " ".join(map(str, order)))
        orients = [c.orient for c in group]
        expected = ["FN", "N"] * (len(group) // 2)
        report.check(label + " orient", orients == expected, " ".join(orients))
        channels = [boxes[group[i + 1].name][0] - boxes[group[i].name][2] for i in range(0, len(group) - 1, 2)]
        same_die = all(die_index(group[i].name) == die_index(group[i + 1].name) for i in range(0, len(group) - 1, 2))
        if label == "line":
            same_die = True
        good = bool(channels) and min(channels) >= CHANNEL and same_die
        report.check(label + " channel", good, "pin channels %s um" % " ".join("%.2f" % c for c in channels))

    if columns and lines:
        band = min(boxes[c.name][1] for c in lines) - max(boxes[c.name][3] for c in columns)
        report.check("band", band >= BAND, "%.2f um between the memory rows" % band)

    inside = all(box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height for box in boxes.values())
    report.check("macro inside", inside, "within the die")

    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("macro overlap", not clashes, "%d overlapping pairs" % len(clashes))

    keep_out = [tuple((box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)) for box in boxes.values()]
    intruders = []
    for component in design.components.values():
        if component.status == "UNPLACED" or component.name in boxes:
            continue
        cell = macro_box(component, sizes)
        if any(overlaps(cell, zone) for zone in keep_out):
            intruders.append(component.name)
    report.check("keep-out", not intruders, "%d cells within %.1f um of a memory%s" % (
        len(intruders), HALO, ", such as " + intruders[0] if intruders else ""))
    return boxes


def check_pins(report, design, width, height, notch, boxes):
    columns = [box for name, box in boxes.items() if design.components[name].master == "fakeram_256x128"]
    lines = [box for name, box in boxes.items() if design.components[name].master == "fakeram_256x64"]
    column_end = max(box[2] for box in columns) if columns else 0.0
    band = (max(box[3] for box in columns) if columns else 0.0, min(box[1] for box in lines) if lines else height)

    def where(pin):
        box = pin.boxes[0]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, box

    misplaced = []
    unplaced = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.boxes:
            unplaced.append(pin.name)
            continue
        x, y, box = where(pin)
        if fnmatch.fnmatch(pin.name, "s_axis_*"):
            lowest = notch[1] + 0.2 * (notch[3] - notch[1])
            good = -TOLERANCE < notch[0] - box[2] < NOTCH_PIN_SETBACK and lowest - TOLERANCE <= y <= notch[3]
        elif fnmatch.fnmatch(pin.name, "m_axis_*"):
            good = abs(box[1]) < TOLERANCE and x > column_end
        elif pin.name in ("clk", "rst_n") or fnmatch.fnmatch(pin.name, "scan_*"):
            good = abs(box[0]) < TOLERANCE and band[0] < y < band[1]
        else:
            good = False
        if not good:
            misplaced.append(pin.name)
    report.check("pins placed", not unplaced, "%d signal pins without a place" % len(unplaced))
    report.check("pin sides", not misplaced, "%d pins off their edge%s" % (
        len(misplaced), ", such as " + misplaced[0] if misplaced else ""))

    supply = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    good = bool(supply) and all(layer == "M9" for pin in supply for layer in pin.layers)
    report.check("supply pins", good, "VDD and VSS on M9" if good else "supply pins missing or below M9")


def layer_number(layer):
    match = re.match(r"[MV](\d+)$", layer)
    return int(match.group(1)) if match else 0


def check_layers(report, design, flow_scripts):
    signal = [pin.name for pin in design.pins.values()
              if pin.use not in ("POWER", "GROUND") and any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in pin.layers)]
    report.check("pin layers", not signal, "%d signal pins above M7" % len(signal))
    high = sorted(layer for layer in design.routed_layers if layer_number(layer) > TOP_SIGNAL_LAYER)
    report.check("wire layers", not high, "signal wires on %s" % (" ".join(high) if high else "M7 and below"))
    settings = []
    for path in flow_scripts:
        with open(path) as handle:
            settings += re.findall(r"set_routing_layers\b.*?-signal\s+M(\d+)-M(\d+)", handle.read())
    good = bool(settings) and all(int(top) <= TOP_SIGNAL_LAYER for _, top in settings)
    report.check("flow layers", good, "signal layers set to %s in the flow" % (
        ", ".join("M%s-M%s" % pair for pair in settings) if settings else "nothing"))


def trace_chains(design):
    loads = {}
    drivers = {}
    for net, pins in design.net_pins.items():
        for instance, pin in pins:
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = design.components[instance].master if instance in design.components else ""
            if pin in ("QN", "Y", "Q"):
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    outputs = {}
    for instance, pin in drivers:
        outputs.setdefault(instance, {})[pin] = drivers[(instance, pin)]

    def next_stop(net, depth=0):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = design.components[instance].master
            if pin == "SI" and master.startswith("SDFH"):
                found.append((instance, pin))
            elif depth < 64 and PASS_THROUGH.match(master) and pin == "A":
                found += next_stop(outputs.get(instance, {}).get("Y"), depth + 1)
        return found

    lengths = []
    broken = []
    for chain in range(CHAINS):
        port = "scan_in[%d]" % chain
        if port not in design.pins:
            broken.append(port)
            continue
        stops = next_stop(design.pins[port].net)
        length = 0
        seen = set()
        while len(stops) == 1 and stops[0][0] != "PIN" and stops[0][0] not in seen:
            flop = stops[0][0]
            seen.add(flop)
            length += 1
            stops = next_stop(outputs.get(flop, {}).get("QN"))
        if stops != [("PIN", "scan_out[%d]" % chain)]:
            broken.append(port)
        lengths.append(length)
    return lengths, broken


def check_chains(report, design):
    spares = sum(1 for c in design.components.values() if c.master.startswith("SDFH") and SPARE_NAME.match(c.name))
    flops = sum(1 for c in design.components.values() if c.master.startswith("SDFH")) - spares
    plain = sum(1 for c in design.components.values() if c.master.startswith("DFF"))
    report.check("scan flops", plain == 0 and flops > 0, "%d scan flops, %d spare, %d plain" % (flops, spares, plain))
    lengths, broken = trace_chains(design)
    report.check("chain count", not broken and len(lengths) == CHAINS,
                 "%d chains traced%s" % (len(lengths) - len(broken), ", broken at " + broken[0] if broken else ""))
    if lengths:
        good = max(lengths) - min(lengths) <= 1 and sum(lengths) == flops
        report.check("chain balance", good, "%d to %d flops, %d of %d flops in chains" % (
            min(lengths), max(lengths), sum(lengths), flops))


def spare_regions(design, boxes, notch):
    """Standard-cell regions of the L: the band, the short leg, the two top corners and the channels."""
    left = min(row[1] for row in design.rows)
    bottom = min(row[2] for row in design.rows)
    right = max(row[1] + row[3] * row[5] for row in design.rows)
    top = max(row[2] for row in design.rows) + ROW_HEIGHT
    columns = sorted((box for name, box in boxes.items() if design.components[name].master == "fakeram_256x128"))
    lines = sorted((box for name, box in boxes.items() if design.components[name].master == "fakeram_256x64"))
    if not columns or not lines or not notch:
        return {}
    column_top = max(box[3] for box in columns)
    column_end = max(box[2] for box in columns)
    line_bottom = min(box[1] for box in lines)
    regions = {
        "band": (left, column_top, column_end, line_bottom),
        "short_leg": (column_end, bottom, right, notch[1]),
        "top_left": (left, line_bottom, lines[0][0], top),
        "input_corner": (lines[-1][2], line_bottom, notch[0], top),
    }
    for label, row in (("column_channel", columns), ("line_channel", lines)):
        index = 0
        for box, following in zip(row, row[1:]):
            if following[0] - box[2] >= 5.0:
                regions["%s_%d" % (label, index)] = (box[2], box[1], following[0], box[3])
                index += 1
    return regions


def check_spares(report, design, sizes, regions):
    groups = {}
    for component in design.components.values():
        match = SPARE_NAME.match(component.name)
        if match and component.status != "UNPLACED":
            groups.setdefault((match.group(1), int(match.group(2))), []).append(component)

    incomplete = []
    centres = {}
    for key, cells in sorted(groups.items()):
        mix = {}
        for cell in cells:
            mix[cell.master] = mix.get(cell.master, 0) + 1
        if mix != SPARE_MIX:
            incomplete.append("spare_%s_g%d" % key)
        boxes = [macro_box(cell, sizes) for cell in cells]
        centres[key] = (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                        sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))
    cells = sum(len(group) for group in groups.values())
    area = sum(sizes[cell.master][0] * sizes[cell.master][1] for group in groups.values() for cell in group)
    report.check("spare groups", len(groups) == SPARE_GROUPS, "%d groups (%d wanted), %d cells, %.1f um2" % (
        len(groups), SPARE_GROUPS, cells, area))
    report.check("spare mix", not incomplete, "%d groups differ from the mix%s" % (
        len(incomplete), ", such as " + incomplete[0] if incomplete else ""))

    empty = [name for name, box in sorted(regions.items())
             if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in centres.values())]
    report.check("spare regions", bool(regions) and not empty, "%d regions, %d without a group%s" % (
        len(regions), len(empty), ", such as " + empty[0] if empty else ""))

    farthest = 0.0
    far_cell = ""
    points = list(centres.values())
    for component in design.components.values():
        if component.status == "UNPLACED" or SPARE_NAME.match(component.name):
            continue
        if component.master.startswith(utilization.PHYSICAL + ("TAPCELL",)) or sizes[component.master][2].startswith("BLOCK"):
            continue
        box = macro_box(component, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min((abs(x - px) + abs(y - py) for px, py in points), default=float("inf"))
        if distance > farthest:
            farthest, far_cell = distance, component.name
    report.check("spare reach", farthest <= SPARE_REACH, "farthest cell %.1f um from a group (%.0f allowed)%s" % (
        farthest, SPARE_REACH, "" if farthest <= SPARE_REACH else ", " + far_cell))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed design")
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--routed", help="the routed DEF, whose signal wires are checked")
    parser.add_argument("--layers-only", action="store_true",
                        help="only the signal layers of def_file, which is then the routed DEF of a metal-only level")
    args = parser.parse_args()
    if not args.layers_only and not args.routed:
        parser.error("--routed is needed unless --layers-only is given")

    design = layout_files.read_def(args.def_file)
    report = Report()
    if args.layers_only:
        check_layers(report, design, sorted(glob.glob(args.flow + "/*.tcl")))
        print("%d checks failed" % report.failed if report.failed else "all checks passed")
        return 1 if report.failed else 0
    sizes = layout_files.read_lef_sizes(args.lef or layout_files.platform_lefs())

    width, height, notch = utilization.outline(design)
    check_outline(report, width, height, notch)
    try:
        core, areas = utilization.measure(design, sizes)
    except ValueError as error:
        print("FAIL  %-14s %s" % ("cells", error))
        return 1
    share = sum(areas.values()) / core
    low, high = STARTING_UTILIZATION if args.stage == "floorplan" else PLACED_UTILIZATION
    report.check("utilization", low <= share <= high, "%.1f%% of the L core (%.0f to %.0f%%)" % (100 * share, 100 * low, 100 * high))
    boxes = {}
    if notch:
        check_notch_empty(report, design, sizes, notch)
        boxes = check_macros(report, design, sizes, width, height, notch)
        check_pins(report, design, width, height, notch, boxes)
    check_layers(report, layout_files.read_def(args.routed), sorted(glob.glob(args.flow + "/*.tcl")))
    if args.stage == "placed":
        check_chains(report, design)
        check_spares(report, design, sizes, spare_regions(design, boxes, notch) if notch else {})

    print("%d checks failed" % report.failed if report.failed else "all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
