#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from mdr_model import lane_result, weight

DIES = 4
NOISE_MIN = 25
NOISE_MAX = (1 << 33) - 1
SAMPLE_MAX = 4095
IN_END_MARK = (1 << 192) - 1
OUT_END_MARK = (1 << 44) - 1


def random_noise(rng):
    bits = rng.randint(5, 33)
    return min(max(rng.getrandbits(bits) | (1 << (bits - 1)), NOISE_MIN), NOISE_MAX)


def edge_noise():
    values = {NOISE_MIN, 26, 31, 32, 33, NOISE_MAX, NOISE_MAX - 1}
    for p in range(5, 33):
        values.update({(1 << p) - 1, 1 << p, (1 << p) + 1})
        if p > 16:
            shift = p - 15
            # one above, at and below a rounding tie of the 16-bit significand
            for significand in (0x8000, 0x8001, 0xFFFE, 0xFFFF):
                tie = (significand << shift) + (1 << (shift - 1))
                values.update({tie - 1, tie, tie + 1})
    return sorted(v for v in values if NOISE_MIN <= v <= NOISE_MAX)


def positions(rng, count):
    edges = edge_noise()
    rows = []

    # every edge noise value on every die
    for value in edges:
        for die in range(DIES):
            noise = [random_noise(rng) for _ in range(DIES)]
            noise[die] = value
            rows.append((noise, [rng.randint(0, SAMPLE_MAX) for _ in range(DIES)]))

    # sample extremes, some of which saturate the variance
    for samples in ([0, 0, 0, 0], [SAMPLE_MAX] * 4, [0, 0, SAMPLE_MAX, SAMPLE_MAX],
                    [0, SAMPLE_MAX, 0, SAMPLE_MAX], [SAMPLE_MAX, 0, 0, 0], [0, 0, 0, SAMPLE_MAX]):
        for noise in ([NOISE_MIN] * 4, [NOISE_MAX] * 4, [1 << 20] * 4, [NOISE_MIN, NOISE_MAX, NOISE_MAX, NOISE_MAX]):
            rows.append((list(noise), list(samples)))

    # one die far stronger than the rest, so the others round to zero weight
    for _ in range(count // 8):
        strong = rng.randrange(DIES)
        low = rng.randint(NOISE_MIN, 1 << 12)
        noise = [min(low << rng.randint(12, 21), NOISE_MAX) for _ in range(DIES)]
        noise[strong] = low
        rows.append((noise, [rng.choice((0, SAMPLE_MAX, rng.randint(0, SAMPLE_MAX))) for _ in range(DIES)]))

    # a weight of significand 1025 whose exponent is 17 above the least, so that after the shift
    # only bit 0 of the significand stands below the round bit and the weight rounds up to 1
    for die in range(DIES):
        for _ in range(16):
            low = rng.randint(NOISE_MIN, 1 << 12)
            noise = [low] * DIES
            noise[die] = rng.randint(65441, 65503) << (weight(low)[1] - 5)
            rows.append((noise, [rng.randint(0, SAMPLE_MAX) for _ in range(DIES)]))

    # random positions
    while len(rows) < count:
        rows.append(([random_noise(rng) for _ in range(DIES)], [rng.randint(0, SAMPLE_MAX) for _ in range(DIES)]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="input and expected output streams for the lane back end")
    parser.add_argument("folder", type=Path, help="build folder for the vector files")
    parser.add_argument("--count", type=int, default=20000, help="positions (at least the edge set)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1, metavar="N",
                        help="flip the low mean bit of expected beat N (checks that the bench fails)")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)
    saturated = 0
    zero_weights = 0

    with open(args.folder / "back_in.hex", "w") as inputs, open(args.folder / "back_out.hex", "w") as outputs:
        for number, (noise, samples) in enumerate(positions(rng, args.count)):
            gap = rng.choice((0, 0, 0, 0, 1, 2, rng.randint(0, 30)))
            last = int(rng.random() < 0.05)
            word = (gap << 182) | (last << 180)
            for die in range(DIES):
                word |= samples[die] << (132 + 12 * die)
                word |= noise[die] << (33 * die)
            inputs.write(f"{word:048x}\n")

            significands, exponents = zip(*(weight(n) for n in noise))
            mean, variance = lane_result(list(significands), list(exponents), samples)
            saturated += variance == (1 << 24) - 1
            zero_weights += any(e - min(exponents) >= 18 for e in exponents)
            if number == args.corrupt:
                mean ^= 1
            outputs.write(f"{(last << 40) | (variance << 16) | mean:011x}\n")

        inputs.write(f"{IN_END_MARK:048x}\n")
        outputs.write(f"{OUT_END_MARK:011x}\n")

    print(f"{number + 1} positions, {saturated} saturated variances, {zero_weights} with a zero weight")


if __name__ == "__main__":
    main()
