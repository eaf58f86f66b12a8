#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "database": re.compile(r"^database (\S+)$"),
    "parasitics": re.compile(r"^parasitics (placement|extracted)$"),
    "reference": re.compile(r"^reference %s$" % NUMBER),
    "memory": re.compile(r"^memory (\S+) (\S+) early %s late %s slew %s hold_buffers (\d+)$" % ((NUMBER,) * 3)),
}


class Verdicts:
    def __init__(self, pending=None):
        self.failed = 0
        self.open = 0
        self.pending = pending or {}
        self.matched = set()

    def report(self, good, item, detail):
        rows = [row for row in self.pending if fnmatch.fnmatchcase(item, row)]
        if good:
            print("PASS  %-50s %s" % (item, detail))
        elif rows:
            self.matched.update(rows)
            self.open += 1
            print("OPEN  %-50s %s (pending: %s)" % (item, detail, self.pending[rows[0]]))
        else:
            self.failed += 1
            print("FAIL  %-50s %s" % (item, detail))


def read_pending(path):
    """Rows NAME:memory-clocks:MEMORY of the pending list, MEMORY as a pattern."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            parts = key.split(":", 2)
            if len(parts) == 3 and parts[1] == "memory-clocks":
                rows[parts[2]] = reason.strip()
    return rows


def read_targets(path):
    kinds = {}
    memories = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "kind" and len(words) == 8 and words[2:8:2] == ["lead", "tolerance", "slew"]:
                kinds[words[1]] = {key: float(value) for key, value in zip(words[2:8:2], words[3:8:2])}
            elif words[0] == "memory" and len(words) == 3:
                memories[words[1]] = words[2]
            else:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    for name, kind in memories.items():
        if kind not in kinds:
            raise ValueError("%s: %s is a %s, which has no target" % (path, name, kind))
    return kinds, memories


def check_report(path, kinds, memories, verdicts):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        verdicts.report(False, "report", "cannot read %s: %s" % (path, error.strerror))
        return
    print(path)

    reference = None
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        if not match:
            verdicts.report(False, "line %d" % number, "unparsed: %s" % line.strip())
        elif kind == "reference":
            reference = float(match.group(1))
        elif kind == "memory":
            name = match.group(1)
            if name in found:
                verdicts.report(False, name, "reported twice")
            found[name] = (match.group(2),) + tuple(float(value) for value in match.group(3, 4, 5)) \
                + (int(match.group(6)),)
        else:
            print("%-6s%-50s %s" % ("", kind, match.group(1)))

    if reference is None:
        verdicts.report(False, "reference", "no register mean in the report")
        return
    print("%-6s%-50s %.1f ps" % ("", "register mean", reference))

    for name in sorted(set(found) - set(memories)):
        verdicts.report(False, name, "is no memory with a target")
    for name, kind in memories.items():
        if name not in found:
            verdicts.report(False, name, "missing from the report")
            continue
        master, early, late, slew, hold_buffers = found[name]
        if master != kind:
            verdicts.report(False, name, "is a %s, the targets name a %s" % (master, kind))
            continue
        target = kinds[kind]
        lead = reference - (early + late) / 2
        low = target["lead"] - target["tolerance"]
        high = target["lead"] + target["tolerance"]
        good = low <= lead <= high and slew <= target["slew"]
        verdicts.report(good, name, "lead %.1f ps (%g to %g), slew %.1f ps (at most %g), %d hold buffers on its inputs"
                        % (lead, low, high, slew, target["slew"], hold_buffers))


def main():
    parser = argparse.ArgumentParser(description="memory clock arrivals at SS against their targets")
    parser.add_argument("reports", nargs="+", help="reports of scripts/memory_clocks.tcl")
    parser.add_argument("--targets", default="flow/memory_clock_targets.txt")
    parser.add_argument("--pending", default="flow/memory_clocks.pending", help="rows NAME:memory-clocks:MEMORY that are listed as open")
    args = parser.parse_args()

    verdicts = Verdicts(read_pending(args.pending))
    try:
        kinds, memories = read_targets(args.targets)
    except (OSError, ValueError) as error:
        verdicts.report(False, "targets", str(error))
        return 1
    if not memories:
        verdicts.report(False, "targets", "%s names no memory" % args.targets)
        return 1

    for path in args.reports:
        check_report(path, kinds, memories, verdicts)

    for row in sorted(set(verdicts.pending) - verdicts.matched):
        verdicts.failed += 1
        print("FAIL  %-50s pending row under which nothing fails" % row)
    print("memory clocks failed: %d, open: %d" % (verdicts.failed, verdicts.open))
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
