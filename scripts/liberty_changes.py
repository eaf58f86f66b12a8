#!/usr/bin/env python3
"""Lists the pins whose Liberty figures differ between two timing views of the block."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def pin_blocks(path):
    text = open(path).read()
    blocks = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            sys.exit("%s: unbalanced braces in pin %s" % (path, match.group(1)))
        blocks[match.group(1)] = text[match.end():position - 1]
    if not blocks:
        sys.exit("%s: no pin found" % path)
    return blocks


def arcs(body):
    """Each timing group of a pin, keyed by related pin and timing type, with its numbers."""
    result = {}
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth:
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
            position += 1
        group = body[match.end():position - 1]
        related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        key = (related.group(1) if related else "", kind.group(1) if kind else "combinational")
        numbers = [float(value) for value in NUMBER.findall(" ".join(re.findall(r"values\s*\(([^;]*)\)", group)))]
        result.setdefault(key, []).extend(numbers)
    return result


def main():
    parser = argparse.ArgumentParser(description="pins whose Liberty figures differ between two views")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--percent", type=float, default=1.0)
    parser.add_argument("--ps", type=float, default=0.5)
    args = parser.parse_args()

    before = pin_blocks(args.before)
    after = pin_blocks(args.after)
    if set(before) != set(after):
        print("pins only in one view: %s" % " ".join(sorted(set(before) ^ set(after))))
        return 1
    changed = 0
    for pin in sorted(before):
        old = arcs(before[pin])
        new = arcs(after[pin])
        if set(old) != set(new):
            print("%-24s arcs differ: %s" % (pin, " ".join("%s/%s" % key for key in sorted(set(old) ^ set(new)))))
            changed += 1
            continue
        worst = None
        for key in sorted(old):
            if len(old[key]) != len(new[key]):
                worst = (key, None)
                break
            for a, b in zip(old[key], new[key]):
                difference = abs(a - b)
                if difference > max(args.ps, abs(a) * args.percent / 100.0):
                    if worst is None or (worst[1] is not None and difference > worst[1]):
                        worst = (key, difference)
        if worst:
            changed += 1
            if worst[1] is None:
                print("%-24s %-28s tables of another size" % (pin, "%s/%s" % worst[0]))
            else:
                print("%-24s %-28s largest difference %.2f ps" % (pin, "%s/%s" % worst[0], worst[1]))
    print("%d of %d pins differ" % (changed, len(before)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
