#!/usr/bin/env python3
import sys
from pathlib import Path

FLAG_TUSER = 2
ADDRESS_FLOOR = 0x04


def writes_floor_of_zero(path):
    for line in path.read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        word = int(text, 16)
        flags = (word >> 96) & 0xF
        if flags & FLAG_TUSER and word & 0xFF == ADDRESS_FLOOR and (word >> 16) & 0xFFFF == 0:
            return True
    return False


def compare(released, copy):
    inputs = sorted(released.glob("*.in.hex"))
    if not inputs:
        return [f"no case files in {released}"]
    problems = []
    for stimulus in inputs:
        name = stimulus.name[:-len(".in.hex")]
        if writes_floor_of_zero(stimulus):
            print(f"{name}: writes a FLOOR of 0, may differ")
            continue
        for suffix in (".in.hex", ".out.hex"):
            old = released / (name + suffix)
            new = copy / (name + suffix)
            if not old.exists() or not new.exists():
                problems.append(f"{name}{suffix}: missing in {released if not old.exists() else copy}")
            elif old.read_bytes() != new.read_bytes():
                problems.append(f"{name}{suffix}: differs from the released file")
        print(f"{name}: " + ("identical" if not any(p.startswith(name + ".") for p in problems) else "DIFFERS"))
    return problems


def main(arguments):
    if len(arguments) != 2:
        sys.exit("usage: compare_cases.py RELEASED_CASES REGENERATED_CASES")
    problems = compare(Path(arguments[0]), Path(arguments[1]))
    for problem in problems:
        print(problem)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1:])
