#!/usr/bin/env python3
"""Compare the port slacks of the block's Liberty model with those of its netlist read flat.

Each input is the report of flow/top_timing.tcl for one view at one corner: a header line
'# VIEW CORNER reference PIN EARLY LATE', then 'PORT SETUP HOLD' per port, where a slack is a
number in ps or 'none' when no path is timed. The two reports must name the same corner and
reference arrival, list the same ports, time the same ports, and agree within the tolerance.
"""
import argparse
import sys

KINDS = ("setup", "hold")


class ReportError(Exception):
    pass


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise ReportError("%s: no header line" % path)
    header = lines[0].split()
    if len(header) != 7 or header[3] != "reference":
        raise ReportError("%s: unparsed header: %s" % (path, lines[0]))
    view, corner, reference = header[1], header[2], tuple(header[4:])
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3:
            raise ReportError("%s line %d: unparsed: %s" % (path, number, line))
        port, values = fields[0], []
        for text in fields[1:]:
            if text == "none":
                values.append(None)
                continue
            try:
                values.append(float(text))
            except ValueError:
                raise ReportError("%s line %d: not a slack: %s" % (path, number, text))
        if port in slacks:
            raise ReportError("%s line %d: %s listed twice" % (path, number, port))
        slacks[port] = values
    if not slacks:
        raise ReportError("%s: no ports" % path)
    return view, corner, reference, slacks


def compare(flat_path, model_path, tolerance):
    """Rows of (port, kind, flat, model, difference) and a list of failures."""
    flat_view, flat_corner, flat_reference, flat = read(flat_path)
    model_view, model_corner, model_reference, model = read(model_path)
    failures = []
    if flat_corner != model_corner:
        failures.append("corners differ: %s and %s" % (flat_corner, model_corner))
    if flat_reference != model_reference:
        failures.append("reference arrivals differ: %s and %s" % (" ".join(flat_reference), " ".join(model_reference)))
    for port in sorted(set(flat) - set(model)):
        failures.append("%s missing from the %s report" % (port, model_view))
    for port in sorted(set(model) - set(flat)):
        failures.append("%s missing from the %s report" % (port, flat_view))
    rows = []
    for port in sorted(set(flat) & set(model)):
        for kind, flat_slack, model_slack in zip(KINDS, flat[port], model[port]):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                failures.append("%s %s timed in one view only (%s %s, %s %s)"
                                % (port, kind, flat_view, flat_slack, model_view, model_slack))
                continue
            difference = model_slack - flat_slack
            rows.append((port, kind, flat_slack, model_slack, difference))
            if abs(difference) > tolerance:
                failures.append("%s %s differs by %+.2f ps (%s %.2f, %s %.2f)"
                                % (port, kind, difference, flat_view, flat_slack, model_view, model_slack))
    if not rows:
        failures.append("no slack to compare")
    return flat_corner, rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flat", help="report of the flat view")
    parser.add_argument("model", help="report of the Liberty view")
    parser.add_argument("--tolerance", type=float, default=6.0, help="largest difference allowed, ps")
    args = parser.parse_args()
    try:
        corner, rows, failures = compare(args.flat, args.model, args.tolerance)
    except (OSError, ReportError) as error:
        print("FAIL  %s" % error)
        return 1
    for kind in KINDS:
        chosen = [row for row in rows if row[1] == kind]
        if chosen:
            port, _, flat_slack, model_slack, difference = max(chosen, key=lambda row: abs(row[4]))
            print("%s %-5s largest difference %+.2f ps at %s (flat %.2f, Liberty %.2f), %d ports"
                  % (corner, kind, difference, port, flat_slack, model_slack, len(chosen)))
    for failure in failures:
        print("FAIL  %s" % failure)
    if failures:
        return 1
    print("PASS  %s: %d port slacks of the Liberty model within %.1f ps of the flat timing"
          % (corner, len(rows), args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
