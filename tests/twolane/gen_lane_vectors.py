#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "unit"))

from gen_back_vectors import DIES, IN_END_MARK, OUT_END_MARK, SAMPLE_MAX, positions
from mdr_model import lane_result, weight

NOISE_BITS = 33
REMAINDER_MARGIN = 64


def reciprocal_edges():
    # operands of the 16-bit reciprocal whose quotient at one bit more lies nearest an integer,
    # where the remainder tree decides between the estimate and the one below it
    edges = []
    for operand in range(1 << 15, 1 << 16):
        remainder = (1 << 27) % operand
        if min(remainder, operand - remainder) <= REMAINDER_MARGIN:
            edges.append(operand)
    return edges


def edge_rows(rng):
    rows = []
    for operand in reciprocal_edges():
        for die in range(DIES):
            # the other dies at the same scale, so that the weight's last bit reaches the sums
            shift = rng.randint(0, NOISE_BITS - 16)
            noise = [rng.randint(1 << 15, (1 << 16) - 1) << shift for _ in range(DIES)]
            noise[die] = operand << shift
            rows.append((noise, [rng.randint(0, SAMPLE_MAX) for _ in range(DIES)]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="lane back end vectors with the reciprocal's remainder edges added")
    parser.add_argument("folder", type=Path, help="folder for back_in.hex and back_out.hex")
    parser.add_argument("--count", type=int, default=3000, help="positions of the lane back end's own set")
    parser.add_argument("--seed", type=int, default=21)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    own = positions(rng, args.count)
    edges = edge_rows(rng)
    rows = own + edges
    args.folder.mkdir(parents=True, exist_ok=True)

    with open(args.folder / "back_in.hex", "w") as inputs, open(args.folder / "back_out.hex", "w") as outputs:
        for noise, samples in rows:
            gap = rng.choice((0, 0, 0, 0, 1, 2, rng.randint(0, 30)))
            last = int(rng.random() < 0.05)
            word = (gap << 182) | (last << 180)
            for die in range(DIES):
                word |= samples[die] << (132 + 12 * die)
                word |= noise[die] << (33 * die)
            inputs.write(f"{word:048x}\n")

            significands, exponents = zip(*(weight(n) for n in noise))
            mean, variance = lane_result(list(significands), list(exponents), samples)
            outputs.write(f"{(last << 40) | (variance << 16) | mean:011x}\n")

        inputs.write(f"{IN_END_MARK:048x}\n")
        outputs.write(f"{OUT_END_MARK:011x}\n")

    print(f"{len(rows)} positions, {len(edges)} of them at the reciprocal's remainder edges")


if __name__ == "__main__":
    main()
