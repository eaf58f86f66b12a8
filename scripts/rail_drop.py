#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

PERCENT = re.compile(r"^\s*(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*%")


class Unreadable(Exception):
    pass


def read_drop(folder, net):
    """Sign-off's static drop of one net, in percent of the supply, as its report gives it."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise Unreadable("%s is not JSON: %s" % (path, error))

    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise Unreadable("%s has no ir check" % path)
    items = [item for item in check.get("items", []) if isinstance(item, dict) and item.get("name") == "drop/" + net]
    if len(items) != 1:
        raise Unreadable("%s has %d items drop/%s in its ir check, not one" % (path, len(items), net))

    text = str(items[0].get("text", ""))
    match = PERCENT.match(text)
    if not match:
        raise Unreadable("cannot read a drop in '%s' (drop/%s of %s)" % (text, net, path))
    return float(match.group(1)), text


def main():
    parser = argparse.ArgumentParser(description="bound on one rail's static drop from a sign-off run")
    parser.add_argument("folder", nargs="?", default="build/signoff/sutlej_mdr_1p5g", help="sign-off run folder")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--max", type=float, default=2.17, help="percent of the supply")
    args = parser.parse_args()

    try:
        drop, text = read_drop(args.folder, args.net)
    except Unreadable as error:
        print("FAIL  drop/%s  %s" % (args.net, error))
        return 1
    if drop > args.max:
        print("FAIL  drop/%s  %s, above %g %%" % (args.net, text, args.max))
        return 1
    print("PASS  drop/%s  %s, within %g %%" % (args.net, text, args.max))
    return 0


if __name__ == "__main__":
    sys.exit(main())
