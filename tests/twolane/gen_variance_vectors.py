#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# the release's own model is imported first, so that the unit generator reuses it
sys.path.insert(0, str(ROOT / "build" / "twolane" / "src" / "model"))
sys.path.insert(1, str(ROOT / "tests" / "unit"))

import mdr_model  # noqa: E402
import gen_estimator_vectors as unit  # noqa: E402

LANES = 2
MASK = (1 << 40) - 1


def carry_save(a, b, c, d, e, stuck=None):
    total = a ^ b ^ c
    majority = (a & b) | (a & c)
    if stuck is not None:
        majority &= ~(1 << stuck)
    carry = ((majority | (b & c)) << 1) & MASK
    total, carry = total ^ carry ^ d, (((total & carry) | (total & d) | (carry & d)) << 1) & MASK
    total, carry = total ^ carry ^ e, (((total & carry) | (total & e) | (carry & e)) << 1) & MASK
    return total, carry


def times_five(total, carry, stuck=None):
    return carry_save(total, carry, (total << 2) & MASK, (carry << 2) & MASK, 0, stuck)


# pairs whose lane-1 box sum of variances meets bit 25 of the first majority in times five
def bit_25_hits(lines):
    state = [(0, 0, 0)] * unit.MAX_WIDTH
    line_memory = [0] * unit.MAX_WIDTH
    hits = 0
    for line in lines:
        width = line["width"]
        pixels = line["pixels"]
        columns = []
        for c in range(width):
            x = pixels[c]
            grad = mdr_model.gradient(x, pixels[c - 1] if c else x, line_memory[c], c == 0, line["restart"])
            m, v, g = state[c]
            state[c] = mdr_model.column_update(x, m, v, g, grad, line["leak"], line["restart"])
            columns.append(state[c])
            line_memory[c] = x
        for c in range(1, width, LANES):
            variances = [columns[min(max(c + o, 0), width - 1)][1] for o in range(-2, 3)]
            parts = carry_save(*variances)
            if sum(times_five(*parts)) != sum(times_five(*parts, stuck=25)):
                hits += 1
    return hits


def variance_lines(rng, count):
    lines = []
    width = None
    for n in range(count):
        if n == 0 or rng.random() < 0.1:
            width = rng.choice([32, 64])
        restart = n == 0 or width != lines[-1]["width"]
        style = rng.choice(["extreme", "extreme", "extreme", "noise", "flat"])
        if style == "noise":
            pixels = [min(4095, max(0, int(rng.gauss(2048, 1500)))) for _ in range(width)]
        else:
            pixels = unit.pixel_line(rng, width, style, rng.randrange(4096))
        lines.append({
            "width": width,
            "restart": restart,
            "leak": rng.randint(1, 5),
            "gain": rng.choice([0, 16, rng.randrange(256)]),
            "floor": rng.choice([1, 16, rng.randrange(1, 65536)]),
            "pixels": pixels,
        })
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--lines", type=int, default=48)
    parser.add_argument("--gap-rate", type=float, default=0.1)
    parser.add_argument("--out", default=".")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = variance_lines(rng, args.lines)
    hits = bit_25_hits(lines)
    print(f"{len(lines)} lines, {hits} lane-1 pairs meet bit 25 of the variance box sum's first majority")
    if hits == 0:
        sys.exit("no pair meets that bit, so the vectors cannot tell the copy apart")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    unit.write_hex(out / "estimator_in.hex", unit.beat_words(rng, lines, args.gap_rate, LANES))
    unit.write_hex(out / "estimator_out.hex", unit.pair_words(unit.expected_pairs(lines, LANES)))


if __name__ == "__main__":
    main()
