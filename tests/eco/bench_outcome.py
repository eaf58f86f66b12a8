#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import mdr_model as released  # noqa: E402

MISMATCH = re.compile(r"BENCH FAIL output beat (\d+) \(expected line (\d+), in line (\d+)\)")


def first_changed_result(stimulus, expected):
    ours = released.run_stream(released.read_case(stimulus))
    theirs = released.read_case(expected)
    for position, (old, new) in enumerate(zip(ours, theirs)):
        if old != new:
            return position
    return None


def main(arguments):
    if len(arguments) not in (2, 4) or arguments[1] not in ("pass", "fail"):
        sys.exit("usage: bench_outcome.py LOG pass | LOG fail CASE.in.hex CASE.out.hex")
    log = Path(arguments[0])
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    failures = [line for line in lines if "BENCH FAIL" in line]
    passed = "BENCH PASS" in (line.strip() for line in lines)

    if arguments[1] == "pass":
        if passed and not failures:
            print(f"{log}: BENCH PASS, as expected")
            return
        sys.exit(f"{log}: expected BENCH PASS, got " + (failures[0] if failures else "no verdict"))

    # a failure counts only at the first result where the released rule gives another value
    position = first_changed_result(arguments[2], arguments[3])
    if position is None:
        sys.exit(f"{arguments[2]}: the released model gives the expected results, so no failure is due")
    match = MISMATCH.search(failures[0]) if failures else None
    if passed or not match:
        sys.exit(f"{log}: expected a mismatch at expected line {position}, got "
                 + (failures[0] if failures else "BENCH PASS" if passed else "no verdict"))
    if int(match.group(2)) != position:
        sys.exit(f"{log}: first mismatch at expected line {match.group(2)}, expected at {position}")
    print(f"{log}: fails as expected at expected line {position} (in line {match.group(3)}), the first "
          "result that the released rule for a FLOOR of 0 changes")
    print(failures[0].strip())


if __name__ == "__main__":
    main(sys.argv[1:])
