#!/usr/bin/env python3
"""Flat timing of the tap, and the slack at the blocks' pins from their Liberty views against flat timing."""
import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SIDES = ("setup", "hold")
VIEWS = ("flat", "liberty")


class ReportError(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError("cannot read %s: %s" % (path, error.strerror))
    if not lines or not lines[0].startswith("# "):
        raise ReportError("%s: no header line" % path)
    return lines


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise ReportError("%s line %d: not a slack: %s" % (path, line, text))


def read_paths(path, view, mode, corner):
    """Worst paths by side, each (slack, endpoint, startpoint), worst first."""
    lines = lines_of(path)
    if lines[0].split()[1:] != [view, mode, corner]:
        raise ReportError("%s: header names another session: %s" % (path, lines[0]))
    paths = {side: [] for side in SIDES}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in SIDES:
            raise ReportError("%s line %d: unparsed: %s" % (path, line_number, line))
        paths[fields[0]].append((number(fields[1], path, line_number), fields[2], fields[3]))
    for side in SIDES:
        if not paths[side]:
            raise ReportError("%s: no %s path" % (path, side))
    return paths


def read_pins(path, view, mode, corner):
    """Reference pin and, by block pin, its direction and setup and hold slack (None where none is timed)."""
    lines = lines_of(path)
    header = lines[0].split()
    if len(header) != 6 or header[1:4] != [view, mode, corner] or header[4] != "reference":
        raise ReportError("%s: unparsed header: %s" % (path, lines[0]))
    pins = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise ReportError("%s line %d: unparsed: %s" % (path, line_number, line))
        if fields[0] in pins:
            raise ReportError("%s line %d: %s listed twice" % (path, line_number, fields[0]))
        slacks = [None if text == "none" else number(text, path, line_number) for text in fields[2:]]
        pins[fields[0]] = (fields[1], slacks)
    if not pins:
        raise ReportError("%s: no block pins" % path)
    return header[5], pins


def read_reference(path):
    """Reference register of the port budgets and who chose it."""
    try:
        with open(path) as handle:
            fields = handle.read().split()
    except OSError as error:
        raise ReportError("cannot read %s: %s" % (path, error.strerror))
    if len(fields) != 2 or fields[0] not in ("signoff", "own"):
        raise ReportError("%s: unparsed: %s" % (path, " ".join(fields)))
    return fields[1], fields[0]


def compare(folder, mode, corner, tolerance, failures):
    """Rows (pin, side, flat, liberty, difference) and the count of pins timed in neither view."""
    name = "%s_%s" % (mode, corner)
    flat_reference, flat = read_pins(os.path.join(folder, "flat_%s.pins" % name), "flat", mode, corner)
    model_reference, model = read_pins(os.path.join(folder, "liberty_%s.pins" % name), "liberty", mode, corner)
    if flat_reference != model_reference:
        failures.append("%s %s: reference registers differ: flat %s, Liberty %s"
                        % (mode, corner, flat_reference, model_reference))
    for pin in sorted(set(flat) ^ set(model)):
        failures.append("%s %s: %s in one view only" % (mode, corner, pin))
    rows = []
    untimed = 0
    for pin in sorted(set(flat) & set(model)):
        if flat[pin][0] != model[pin][0]:
            failures.append("%s %s: %s is an %s flat and an %s in Liberty" % (mode, corner, pin, flat[pin][0], model[pin][0]))
            continue
        for side, flat_slack, model_slack in zip(SIDES, flat[pin][1], model[pin][1]):
            if flat_slack is None and model_slack is None:
                untimed += 1
                continue
            if flat_slack is None or model_slack is None:
                failures.append("%s %s: %s %s timed in one view only (flat %s, Liberty %s)"
                                % (mode, corner, pin, side, flat_slack, model_slack))
                continue
            difference = model_slack - flat_slack
            rows.append((pin, side, flat_slack, model_slack, difference))
            if abs(difference) > tolerance:
                failures.append("%s %s: %s %s differs by %+.2f ps (flat %.2f, Liberty %.2f)"
                                % (mode, corner, pin, side, difference, flat_slack, model_slack))
    if not rows:
        failures.append("%s %s: no block pin slack to compare" % (mode, corner))
    return rows, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of flow/hier/tap_timing.tcl's reports")
    parser.add_argument("--tolerance", type=float, default=6.0, help="largest difference allowed at a block pin, ps")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()

    failures = []
    summary = []
    worst = []
    comparison = []
    references = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                flat = read_paths(os.path.join(args.folder, "flat_%s_%s.paths" % (mode, corner)), "flat", mode, corner)
                model = read_paths(os.path.join(args.folder, "liberty_%s_%s.paths" % (mode, corner)),
                                   "liberty", mode, corner)
                rows, untimed = compare(args.folder, mode, corner, args.tolerance, failures)
            except ReportError as error:
                failures.append(str(error))
                continue
            summary.append((mode, corner, flat["setup"][0][0], flat["hold"][0][0], model["setup"][0][0],
                            model["hold"][0][0]))
            references.append((mode, corner) + read_reference(os.path.join(args.folder, "reference_%s_%s.txt" % (mode, corner))))
            for side in SIDES:
                if flat[side][0][0] < 0:
                    failures.append("%s %s: flat %s slack %.2f ps, below 0" % (mode, corner, side, flat[side][0][0]))
                worst += [(mode, corner, side) + path for path in flat[side][:5]]
                chosen = [row for row in rows if row[1] == side]
                if chosen:
                    pin, _, flat_slack, model_slack, difference = max(chosen, key=lambda row: abs(row[4]))
                    comparison.append("%-5s %-4s %-5s %4d pins, largest difference %+6.2f ps at %s (flat %.2f, Liberty %.2f)"
                                      % (mode, corner, side, len(chosen), difference, pin, flat_slack, model_slack))
            comparison.append("%-5s %-4s %d pin sides timed in neither view" % (mode, corner, untimed))

    print("worst slack, ps          flat setup  flat hold  Liberty setup  Liberty hold")
    for mode, corner, setup, hold, model_setup, model_hold in summary:
        print("%-5s %-4s %18.2f %10.2f %14.2f %13.2f" % (mode, corner, setup, hold, model_setup, model_hold))
    for mode, corner, pin, origin in references:
        print("%-5s %-4s port budgets from %s, chosen by %s" % (mode, corner, pin,
                                                               "sign-off" if origin == "signoff" else "the layout tool"))
    print()
    print("five worst flat paths of each side: mode corner side slack endpoint startpoint")
    for mode, corner, side, slack, endpoint, startpoint in worst:
        print("%-5s %-4s %-5s %8.2f  %s  %s" % (mode, corner, side, slack, endpoint, startpoint))
    print()
    print("block pins, Liberty view against flat timing (tolerance %.1f ps)" % args.tolerance)
    for line in comparison:
        print(line)
    for failure in failures:
        print("FAIL  %s" % failure)
    if failures:
        return 1
    print("PASS  flat setup and hold at least 0 in %d sessions, every block pin slack of the Liberty views within %.1f ps"
          % (len(summary), args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
