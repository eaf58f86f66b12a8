#!/usr/bin/env python3
import argparse
import os
import re
import sys

PATHS = 5
REPORTS = (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt"))

UNITS = {
    "estimator": "noise estimator",
    "column_sums": "column sums",
    "box_window": "box window",
    "noise_calc": "noise calculation",
    "gradient": "gradient",
    "combiner": "combiner",
    "residual": "residual",
    "weight": "weight unit",
    "recip": "reciprocal",
    "output": "output stage",
    "input": "input stage",
    "config": "configuration parser",
    "reset": "reset tree",
}


def unit_of(point):
    if point.endswith("(input port") or point.endswith("(output port"):
        return "port"
    name = point.split()[0]
    if "/" not in name and "." not in name:
        return "port"
    parts = name.split(".")
    where = []
    index = re.match(r"(die|lane)\[(\d+)\]", parts[0])
    if index:
        where.append(f"{index.group(1)} {index.group(2)}")
        parts = parts[1:]
    words = []
    for part in parts[:-1]:
        key = re.sub(r"\[.*", "", part)
        for prefix, label in UNITS.items():
            if key.startswith(prefix) and label not in words:
                words.append(label)
                break
    if not words:
        words.append(re.sub(r"\[.*", "", parts[0]))
    return ", ".join(where + [words[-1]])


def read_paths(path):
    if not os.path.isfile(path):
        raise SystemExit(f"error: {path} is missing")
    paths = []
    start = end = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split(":", 1)[1].strip()
            elif line.startswith("Endpoint:"):
                end = line.split(":", 1)[1].strip()
            elif re.search(r"\bslack \((MET|VIOLATED)\)", line):
                fields = line.split()
                if start is None or end is None:
                    raise SystemExit(f"error: {path}: a slack line without its start and end")
                try:
                    slack = float(fields[0])
                except ValueError:
                    raise SystemExit(f"error: {path}: cannot read '{line.strip()}'")
                paths.append((start, end, slack))
                start = end = None
    if len(paths) < PATHS:
        raise SystemExit(f"error: {path} holds {len(paths)} paths, {PATHS} expected")
    return paths[:PATHS]


def point_name(point):
    return point.split(" (")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    for mode in args.modes.split(","):
        for check, corner, report in REPORTS:
            paths = read_paths(os.path.join(args.timing, mode, corner, report))
            print(f".. list-table:: {mode} mode, {check} at {corner}")
            print("   :header-rows: 1\n")
            print("   * - slack (ps)\n     - unit\n     - start\n     - end")
            for start, end, slack in paths:
                first, last = unit_of(start), unit_of(end)
                unit = first if first == last else f"{first} to {last}"
                print(f"   * - {slack * 1000:.1f}\n     - {unit}\n     - ``{point_name(start)}``\n     - ``{point_name(end)}``")
            print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
