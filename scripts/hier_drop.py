#!/usr/bin/env python3
"""Added static drop at the hardened blocks: each block's own drop plus the top's, against the tap's share.

The top's run lists each block as one supply terminal at a single node, not the top's vias onto
the block's pins, so the top's worst node on the rail stands for its drop at every block pin.
That bound is the least favourable alignment of the two grids.
"""
import argparse
import csv
import os
import re
import sys

from rail_drop import Unreadable, read_drop

RAILS = ("VDD", "VSS")
SHARES = {"VDD": 2.63, "VSS": 2.23}
TOP_BOUNDS = {"VSS": 1.9}
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def block_instances(path, master):
    """Names of the master's instances in a DEF, read from its COMPONENTS section."""
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return [name.replace("\\", "") for name in found]
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-" and fields[2] == master:
                found.append(fields[1])
    raise Unreadable("%s: no complete COMPONENTS section" % path)


def terminal_rows(folder, net, instances):
    """The top's rows for each block's terminal on one net: (voltage, layer, x, y)."""
    path = os.path.join(folder, "ir", "%s.voltage.csv" % net)
    found = {instance: [] for instance in instances}
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != HEADER:
                raise Unreadable("%s: unexpected header %s" % (path, header))
            for number, row in enumerate(rows, 2):
                if len(row) != 6:
                    raise Unreadable("%s line %d: %d fields" % (path, number, len(row)))
                name = row[0].replace("\\", "")
                if name in found:
                    try:
                        found[name].append((float(row[5]), row[2], float(row[3]), float(row[4])))
                    except ValueError:
                        raise Unreadable("%s line %d: unparsed: %s" % (path, number, ",".join(row)))
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    for instance, nodes in found.items():
        if not nodes:
            raise Unreadable("%s lists no %s terminal of %s" % (path, net, instance))
    return found


def block_power(folder, instances):
    """Power in W that the top's drop analysis gives each block, from its script's list of instances."""
    path = os.path.join(folder, "ir", "VDD.tcl")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    found = {}
    for instance in instances:
        name = instance.replace("[", "\\[").replace("]", "\\]")
        match = re.search(r'"%s" "([-+0-9.eE]+)"' % re.escape(name), text)
        if not match:
            raise Unreadable("%s gives no power for %s" % (path, instance))
        found[instance] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("block_run", help="sign-off run folder of the block")
    parser.add_argument("top_run", help="sign-off run folder of the top")
    parser.add_argument("top_def", help="the top's DEF, for the block's instances")
    parser.add_argument("--block", default="mdr_lane_back", help="the block's master in the top")
    args = parser.parse_args()

    failures = []
    try:
        instances = sorted(block_instances(args.top_def, args.block))
        if not instances:
            raise Unreadable("%s places no %s" % (args.top_def, args.block))
        own = {net: read_drop(args.block_run, net) for net in RAILS}
        top = {net: read_drop(args.top_run, net) for net in RAILS}
        terminals = {net: terminal_rows(args.top_run, net, instances) for net in RAILS}
        power = block_power(args.top_run, instances)
    except (Unreadable, OSError) as error:
        print("FAIL  %s" % error)
        return 1

    print("block %s, run %s; top run %s" % (args.block, args.block_run, args.top_run))
    for instance in instances:
        print("%s: %.2f mW in the top's drop analysis" % (instance, 1e3 * power[instance]))
        if power[instance] <= 0:
            failures.append("the top's run gives %s no power, so its current is left out" % instance)
    print("%-4s %12s %16s %10s %8s" % ("rail", "block (%)", "top, worst (%)", "added (%)", "share"))
    for net in RAILS:
        added = own[net][0] + top[net][0]
        verdict = "PASS" if added <= SHARES[net] else "FAIL"
        print("%-4s %12.4f %16.4f %10.4f %8.2f  %s" % (net, own[net][0], top[net][0], added, SHARES[net], verdict))
        if verdict == "FAIL":
            failures.append("%s: %.4f%% added at the blocks, above the tap's share of %.2f%%" % (net, added, SHARES[net]))
    for net in RAILS:
        print("%s block: %s" % (net, own[net][1]))
        print("%s top:   %s" % (net, top[net][1]))
        for instance in instances:
            nodes = ", ".join("%.6f V on %s at (%.2f, %.2f)" % node for node in terminals[net][instance])
            print("%s top's terminal of %s: %s" % (net, instance, nodes))
    for net, bound in TOP_BOUNDS.items():
        if top[net][0] > bound:
            failures.append("%s of the top alone: %.4f%%, above %.2f%%" % (net, top[net][0], bound))
        else:
            print("%s of the top alone %.4f%%, within %.2f%%" % (net, top[net][0], bound))
    for failure in failures:
        print("FAIL  %s" % failure)
    if failures:
        return 1
    print("PASS  added drop within the tap's share on %s, the top's own VSS within %.2f%%"
          % (" and ".join("%s (%.2f%%)" % (net, SHARES[net]) for net in RAILS), TOP_BOUNDS["VSS"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
