#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from mdr_model import recip16, recip19

END_MARK = (1 << 48) - 1


def write_vectors(path, in_bits, function, corrupt):
    with open(path, "w") as out:
        for number, operand in enumerate(range(1 << (in_bits - 1), 1 << in_bits)):
            expected = function(operand)
            if number == corrupt:
                expected ^= 1
            out.write(f"{(operand << 24) | expected:012x}\n")
        out.write(f"{END_MARK:012x}\n")


def main():
    parser = argparse.ArgumentParser(description="every operand of both reciprocals with the model's result")
    parser.add_argument("folder", type=Path, help="build folder for the vector files")
    parser.add_argument("--corrupt", type=int, default=-1, metavar="N",
                        help="flip the low result bit of vector N of both files (checks that the bench fails)")
    args = parser.parse_args()

    args.folder.mkdir(parents=True, exist_ok=True)
    write_vectors(args.folder / "recip16.hex", 16, recip16, args.corrupt)
    write_vectors(args.folder / "recip19.hex", 19, recip19, args.corrupt)


if __name__ == "__main__":
    main()
