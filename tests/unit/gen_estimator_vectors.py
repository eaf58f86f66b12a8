#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import mdr_model  # noqa: E402

MAX_WIDTH = 1024


def pixel_line(rng, width, style, base):
    if style == "flat":
        return [base] * width
    if style == "extreme":
        return [4095 if (c // 2 + rng.randrange(2)) % 2 else 0 for c in range(width)]
    if style == "ramp":
        return [(base + 37 * c) % 4096 for c in range(width)]
    sigma = rng.choice([1, 3, 20, 200])
    return [min(4095, max(0, int(rng.gauss(base, sigma)))) for _ in range(width)]


def make_lines(rng, count):
    lines = []
    width = None
    for n in range(count):
        if n == 0 or rng.random() < 0.15:
            width = rng.choice([32, 64])
        restart = n == 0 or width != lines[-1]["width"] or rng.random() < 0.05
        style = rng.choice(["noise", "noise", "noise", "flat", "ramp", "extreme"])
        lines.append({
            "width": width,
            "restart": restart,
            "leak": rng.randint(1, 5),
            "gain": rng.choice([0, 16, 255, rng.randrange(256)]),
            "floor": rng.choice([1, 16, 65535, rng.randrange(1, 65536)]),
            "pixels": pixel_line(rng, width, style, rng.randrange(4096)),
        })
    return lines


def expected_pairs(lines, lanes):
    line_memory = [0] * MAX_WIDTH
    column_state = [(0, 0, 0)] * MAX_WIDTH
    pairs = []
    for line in lines:
        width = line["width"]
        pixels = line["pixels"]
        columns = []
        for c in range(width):
            x = pixels[c]
            x_left = pixels[c - 1] if c > 0 else x
            grad = mdr_model.gradient(x, x_left, line_memory[c], c == 0, line["restart"])
            m, v, g = column_state[c]
            state = mdr_model.column_update(x, m, v, g, grad, line["leak"], line["restart"])
            columns.append(state)
            column_state[c] = state
            line_memory[c] = x
        beats = width // lanes
        for beat in range(beats):
            n25 = []
            for lane in range(lanes):
                sums = mdr_model.box_sums(columns, lanes * beat + lane, width)
                n25.append(mdr_model.noise25(*sums, line["gain"], line["floor"]))
            pairs.append((beat == beats - 1, pixels[lanes * beat:lanes * (beat + 1)], n25))
    return pairs


def beat_words(rng, lines, gap_rate, lanes):
    words = []
    for line in lines:
        beats = line["width"] // lanes
        for beat in range(beats):
            gap = 0
            if rng.random() < gap_rate:
                gap = rng.choice([1, 1, 2, 5, 17])
            x = 0
            for lane in range(lanes):
                x |= line["pixels"][lanes * beat + lane] << (12 * lane)
            word = gap << 88
            word |= int(beat == 0) << 86
            word |= int(beat == beats - 1) << 85
            word |= int(line["restart"]) << 84
            word |= line["leak"] << 80
            word |= line["gain"] << 72
            word |= line["floor"] << 56
            word |= beat << 40
            word |= x
            words.append(word)
    words.append(1 << 87)
    return words


def pair_words(pairs):
    words = []
    for last, x, n25 in pairs:
        word = int(last) << 90
        for lane, (sample, noise) in enumerate(zip(x, n25)):
            word |= sample << (66 + 12 * lane)
            word |= noise << (33 * lane)
        words.append(word)
    words.append(1 << 91)
    return words


def write_hex(path, words):
    with open(path, "w") as f:
        for word in words:
            f.write(f"{word:024x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lines", type=int, default=24)
    parser.add_argument("--gap-rate", type=float, default=0.1)
    parser.add_argument("--lanes", type=int, choices=[1, 2], default=2)
    parser.add_argument("--out", default=".")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = make_lines(rng, args.lines)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "estimator_in.hex", beat_words(rng, lines, args.gap_rate, args.lanes))
    write_hex(out / "estimator_out.hex", pair_words(expected_pairs(lines, args.lanes)))


if __name__ == "__main__":
    main()
