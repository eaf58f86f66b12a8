#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

STAGES = (
    ("floorplan", "floorplan.odb"),
    ("place", "placed.odb"),
    ("clock_tree", "clock_tree.odb"),
    ("route", "routed.odb"),
    ("eco", "final.odb"),
)
METAL_ECO = (("metal_eco", "final.odb"),)
METAL_ECO2 = (("metal_eco2", "final.odb"),)
ROUTED = ("route", "eco", "metal_eco", "metal_eco2")
TIMED_HOLD = ("clock_tree", "route", "eco", "metal_eco", "metal_eco2")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|empty)")


class Gate:
    def __init__(self, design, pending):
        self.design = design
        self.pending = pending
        self.used = set()
        self.failed = []

    def check(self, item, good, detail):
        key = "%s:flow:%s" % (self.design, item)
        if good:
            verdict = "PASS"
        else:
            rows = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
            if rows:
                self.used.update(rows)
                verdict = "OPEN"
                detail += " (pending: %s)" % self.pending[rows[0]]
            else:
                verdict = "FAIL"
                self.failed.append(item)
        print("%s  %-14s %s" % (verdict, item, detail))

    def missing(self, item, path):
        self.check(item, False, "cannot be judged, %s is missing" % os.path.basename(path))


def read_pending(path, design):
    """Rows of the pending list under the check flow for this design, as patterns of NAME:flow:ITEM."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            parts = key.split(":")
            if len(parts) < 2 or parts[1] != "flow" or not fnmatch.fnmatchcase(design, parts[0]):
                continue
            rows[key if len(parts) > 2 else key + ":*"] = reason.strip()
    return rows


def stages_reached(build, stages):
    """Stages whose log exists and is newer than the one before, so a stale later log is left out."""
    reached = []
    last_time = 0.0
    for stage, database in stages:
        log = os.path.join(build, stage + ".log")
        if not os.path.exists(log) or os.path.getmtime(log) < last_time:
            break
        last_time = os.path.getmtime(log)
        reached.append((stage, database))
    return reached


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def check_logs(gate, build, reached):
    found = []
    for stage, _ in reached:
        for line in read_text(os.path.join(build, stage + ".log")).splitlines():
            if UNMATCHED.search(line):
                found.append("%s: %s" % (stage, line.strip()))
    logs = ", ".join(stage for stage, _ in reached)
    gate.check("unmatched", not found, found[0] if found else "every constraint matched in %s" % logs)


def check_constraints(gate, build, stage):
    path = os.path.join(build, stage + "_constraints.rpt")
    if not os.path.exists(path):
        gate.missing("unconstrained", path)
        return
    warnings = [line.strip() for line in read_text(path).splitlines() if line.startswith("Warning:")]
    gate.check("unconstrained", not warnings, "; ".join(warnings) if warnings else "check_setup is clean")


def check_layout(gate, build, stage):
    path = os.path.join(build, stage + "_checks.rpt")
    if not os.path.exists(path):
        for item in ("placement", "supply/VDD", "supply/VSS") + (("unrouted",) if stage in ROUTED else ()):
            gate.missing(item, path)
        return
    lines = dict(line.split(None, 1) for line in read_text(path).splitlines() if " " in line)
    placement = lines.get("placement")
    if placement is None:
        gate.missing("placement", path)
    else:
        gate.check("placement", placement == "legal", "placement is %s" % placement)
    supplies = re.findall(r"^supply (\S+) (\S+)", read_text(path), re.M)
    for net in ("VDD", "VSS"):
        state = dict(supplies).get(net)
        if state is None:
            gate.missing("supply/" + net, path)
        else:
            gate.check("supply/" + net, state == "connected", "%s is %s" % (net, state))
    if stage in ROUTED:
        unrouted = lines.get("unrouted")
        if unrouted is None:
            gate.missing("unrouted", path)
        else:
            count = int(unrouted.split()[0])
            gate.check("unrouted", count == 0, "%s signal nets without wires" % unrouted.strip())


def check_drc(gate, build, stage):
    path = os.path.join(build, stage + "_drc.rpt")
    if not os.path.exists(path):
        gate.missing("drc", path)
        return
    count = len(re.findall(r"^\s*violation type", read_text(path), re.M))
    gate.check("drc", count == 0, "%d router violations in %s" % (count, os.path.basename(path)))


def check_slack(gate, build, stage):
    path = os.path.join(build, stage + "_timing.rpt")
    if not os.path.exists(path):
        gate.missing("setup", path)
        if stage in TIMED_HOLD:
            gate.missing("hold", path)
        return
    text = read_text(path)
    figures = {}
    for name, key in (("wns max", "wns"), ("worst slack max", "setup"), ("worst slack min", "hold")):
        match = re.search(r"^%s (\S+)" % name, text, re.M)
        if match:
            figures[key] = float(match.group(1))
    if "setup" in figures:
        gate.check("setup", figures["setup"] >= 0, "worst setup slack %.2f at the %s stage" % (figures["setup"], stage))
    elif "wns" in figures:
        gate.check("setup", figures["wns"] >= 0, "worst negative setup slack %.2f at the %s stage" % (figures["wns"], stage))
    else:
        gate.missing("setup", path)
    if stage in TIMED_HOLD:
        hold = figures.get("hold")
        if hold is None:
            gate.missing("hold", path)
        else:
            gate.check("hold", hold >= 0, "worst hold slack %.2f at the %s stage" % (hold, stage))


def main():
    parser = argparse.ArgumentParser(description="the flow's own checks at the last stage it reached")
    parser.add_argument("build", help="build folder of the flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--metal-eco", action="store_true", help="judge the metal-only stage of release 1.1")
    parser.add_argument("--metal-eco2", action="store_true", help="judge the metal-only stage of release 1.3")
    args = parser.parse_args()

    if args.metal_eco2:
        design, stages = "sutlej_mdr_eco2", METAL_ECO2
    elif args.metal_eco:
        design, stages = "sutlej_mdr_eco", METAL_ECO
    else:
        design, stages = "sutlej_mdr", STAGES
    gate = Gate(design, read_pending(args.pending, design))
    reached = stages_reached(args.build, stages)
    if not reached:
        gate.check("stage", False, "no stage log in %s" % args.build)
        return 1
    stage, database = reached[-1]
    database_path = os.path.join(args.build, database)
    gate.check("stage", os.path.exists(database_path),
               "last stage reached: %s%s" % (stage, "" if os.path.exists(database_path) else ", which wrote no " + database))

    check_logs(gate, args.build, reached)
    check_constraints(gate, args.build, stage)
    check_layout(gate, args.build, stage)
    if stage in ROUTED:
        check_drc(gate, args.build, stage)
    check_slack(gate, args.build, stage)

    for row in sorted(set(gate.pending) - gate.used):
        print("FAIL  %-14s %s lists nothing that fails here" % ("pending", row))
        gate.failed.append("pending")

    print("flow gate failed: %s" % ", ".join(gate.failed) if gate.failed else "flow gate passed")
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
