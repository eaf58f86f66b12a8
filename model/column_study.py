import math
import random
import time

import mdr_model as model

WIDTH = 32
LINES = 96
LEAKS = (1, 2, 3, 4, 5)
ALTERNATIVE_LEAKS = (4, 5)

# fraction bits of m, v and g, with 12 + 23 + 13 integer bits fixed by the value ranges
CENTRAL_SPLIT = (5, 4, 3)
ALTERNATIVE_SPLITS = [(5, 4, 3), (4, 5, 3), (4, 4, 4), (5, 3, 4), (5, 5, 2), (6, 4, 2), (6, 3, 3)]


# data sets

def flat(level, sigma):
    def image(generator):
        return [[level + generator.gauss(0.0, sigma) for _ in range(WIDTH)] for _ in range(LINES)]
    return image


def vertical_edge(generator):
    return [[(1000.0 if c < WIDTH // 2 else 3000.0) + generator.gauss(0.0, 3.0)
             for c in range(WIDTH)] for _ in range(LINES)]


def horizontal_edge(generator):
    return [[(1000.0 if y < LINES // 2 else 3000.0) + generator.gauss(0.0, 3.0)
             for _ in range(WIDTH)] for y in range(LINES)]


def lines_and_spaces(generator):
    return [[(2600.0 if c % 12 < 5 else 900.0) + 150.0 * math.sin(y / 7.0)
             + generator.gauss(0.0, 3.0) for c in range(WIDTH)] for y in range(LINES)]


def step_4000_4001(generator):
    return [[4000.0 if y == 0 else 4001.0 for _ in range(WIDTH)] for y in range(LINES)]


DATA_SETS = [(f"flat {level} s{sigma}", flat(level, sigma))
             for level in (100, 2000, 4000) for sigma in (1, 3, 10)]
DATA_SETS += [("vertical edge", vertical_edge), ("horizontal edge", horizontal_edge),
              ("lines and spaces", lines_and_spaces), ("4000 then 4001", step_4000_4001)]


def quantize(image):
    return [[min(max(int(round(value)), 0), 4095) for value in row] for row in image]


def gradients(pixels):
    result = []
    for y, row in enumerate(pixels):
        result.append([model.gradient(x, row[c - 1] if c else x,
                                      pixels[y - 1][c] if y else x, c == 0, y == 0)
                       for c, x in enumerate(row)])
    return result


# column recursions

def exact_states(pixels, grads, k, scale):
    states = []
    m = v = g = None
    for y, row in enumerate(pixels):
        line = []
        for c, x in enumerate(row):
            xs = x << scale
            gs = grads[y][c] << scale
            if y == 0:
                state = (xs, 0, gs)
            else:
                m, v, g = states[-1][c]
                dx = xs - m
                m_next = m + (dx >> k)
                v_next = ((v + ((dx * dx) >> k)) * ((1 << k) - 1)) >> k
                g_next = g + ((gs - g) >> k)
                state = (m_next, v_next, g_next)
            line.append(state)
        states.append(line)
    return states


def split_update(x, m, v, g, grad, k, split):
    fm, fv, fg = split
    dx = (x << fm) - m
    m_next = model.rne_shift((m << k) + dx, k)
    t = (v << (2 * fm - fv + k)) + dx * dx
    v_next = model.rne_shift(t * ((1 << k) - 1), 2 * fm - fv + 2 * k)
    g_next = model.rne_shift((g << k) + (grad << fg) - g, k)
    return m_next, v_next, g_next


def split_states(pixels, grads, k, split):
    fm, fv, fg = split
    update = model.column_update if split == CENTRAL_SPLIT else None
    states = []
    for y, row in enumerate(pixels):
        line = []
        for c, x in enumerate(row):
            grad = grads[y][c]
            if y == 0:
                state = (x << fm, 0, grad << fg)
            elif update:
                state = update(x, *states[-1][c], grad, k, False)
            else:
                state = split_update(x, *states[-1][c], grad, k, split)
            line.append(state)
        states.append(line)
    return states


def square_mean_states(pixels, grads, k):
    states = []
    for y, row in enumerate(pixels):
        line = []
        for c, x in enumerate(row):
            grad = grads[y][c]
            if y == 0:
                state = (x << 11, x * x, grad)
            else:
                m, s, g = states[-1][c]
                state = (model.rne_shift((m << k) + (x << 11) - m, k),
                         model.rne_shift((s << k) + x * x - s, k),
                         model.rne_shift((g << k) + grad - g, k))
            line.append(state)
        states.append(line)
    return states


# box terms, as 25 * var and 25 * mean gradient in DN^2 and DN

def window(line, c):
    return [line[min(max(c + o, 0), WIDTH - 1)] for o in range(-2, 3)]


def box_exact(line, c, scale):
    box = window(line, c)
    b1 = sum(s[0] for s in box)
    var25 = 5 * sum(s[0] * s[0] for s in box) - b1 * b1 + 5 * sum(s[1] for s in box)
    return var25 / (1 << (2 * scale)), 5 * sum(s[2] for s in box) / (1 << scale)


def box_split(line, c, split):
    fm, fv, fg = split
    box = window(line, c)
    b1 = sum(s[0] for s in box)
    q = 5 * sum(s[0] * s[0] for s in box) - b1 * b1
    var25 = q / (1 << (2 * fm)) + 5 * sum(s[1] for s in box) / (1 << fv)
    return var25, 5 * sum(s[2] for s in box) / (1 << fg)


def box_square_means(line, c):
    box = window(line, c)
    b1 = sum(s[0] for s in box)
    q = (5 * sum(s[1] for s in box) << 22) - b1 * b1
    return max(q, 0) / (1 << 22), q < 0, 5 * sum(s[2] for s in box)


# dead bands for a constant input

def fixed_points(update, start, span):
    return [value for value in range(start - span, start + span + 1) if update(value) == value]


def dead_bands_split(k, split):
    fm, fv, fg = split
    x = 2000
    span = 1 << (k + 2)
    m_fixed = fixed_points(lambda m: split_update(x, m, 0, 0, 0, k, split)[0], x << fm, span)
    m_band = max(abs(m - (x << fm)) for m in m_fixed)
    v_band = 0
    for m in m_fixed:
        v_fixed = fixed_points(lambda v: split_update(x, m, v, 0, 0, k, split)[1], span, span)
        v_band = max([v_band] + v_fixed)
    g_fixed = fixed_points(lambda g: split_update(0, 0, 0, g, 100, k, split)[2], 100 << fg, span)
    g_band = max(abs(g - (100 << fg)) for g in g_fixed)
    return m_band / (1 << fm), v_band / (1 << fv), g_band / (1 << fg)


def dead_bands_square_means(k):
    x = 2000
    span = 1 << (k + 2)
    rounded = lambda value, target: model.rne_shift((value << k) + target - value, k)
    m_band = max(abs(m - (x << 11)) for m in fixed_points(lambda m: rounded(m, x << 11), x << 11, span))
    s_band = max(abs(s - x * x) for s in fixed_points(lambda s: rounded(s, x * x), x * x, span))
    g_band = max(abs(g - 100) for g in fixed_points(lambda g: rounded(g, 100), 100, span))
    return m_band / 2048, s_band, g_band


# study

STRUCTURE_SETS = ("vertical edge", "horizontal edge", "lines and spaces")


def rms(errors):
    return math.sqrt(sum(e * e for e in errors) / len(errors))


def worst(errors):
    return max(abs(e) for e in errors)


def collect(images, k, splits):
    scale = k * LINES + 8
    errors = {}

    def add(key, group, value):
        errors.setdefault((key, group), []).append(value)

    for name, pixels, grads in images:
        group = "structure" if name in STRUCTURE_SETS else "flat"
        exact = exact_states(pixels, grads, k, scale)
        squares = square_mean_states(pixels, grads, k)
        rounded = {split: split_states(pixels, grads, k, split) for split in splits}
        for y in range(1, LINES):
            for c in range(WIDTH):
                var_exact, grad_exact = box_exact(exact[y], c, scale)
                var_square, negative, _ = box_square_means(squares[y], c)
                add("exact", group, var_exact)
                add("squares", group, var_square - var_exact)
                add("clamped", group, negative)
                for split in splits:
                    var_split, grad_split = box_split(rounded[split][y], c, split)
                    add(split, group, var_split - var_exact)
                    add((split, "noise"), group, var_split + grad_split - var_exact - grad_exact)
    return errors


def main():
    started = time.time()
    generator = random.Random(60)
    images = [(name, quantize(make(generator))) for name, make in DATA_SETS]
    images = [(name, pixels, gradients(pixels)) for name, pixels in images]

    results = {}
    for k in LEAKS:
        splits = ALTERNATIVE_SPLITS if k in ALTERNATIVE_LEAKS else [CENTRAL_SPLIT]
        results[k] = collect(images, k, splits)

    print("error of the box term 25*var against the exact recursion, DN^2")
    print("flat: 9 flat fields and 4000 then 4001, structure: two edges and lines and spaces,")
    print("clamped: flat positions where 5*B2 - B1^2 is negative with x^2 means")
    print(f"{'':>4} | {'x^2 means, 12.11/24.0/13.0':^37} | {'central variance, 12.5/23.4/13.3':^35}")
    print(f"{'leak':>4} | {'flat rms':>8} {'worst':>6} {'clamped':>8} {'struct rms':>11} | "
          f"{'flat rms':>8} {'worst':>6} {'struct rms':>10} {'worst':>7}")
    for k in LEAKS:
        errors = results[k]
        flat_clamped = errors[("clamped", "flat")]
        print(f"{k:>4} | {rms(errors[('squares', 'flat')]):>8.2f} {worst(errors[('squares', 'flat')]):>6.1f} "
              f"{sum(flat_clamped) / len(flat_clamped):>8.1%} {rms(errors[('squares', 'structure')]):>11.1f} | "
              f"{rms(errors[(CENTRAL_SPLIT, 'flat')]):>8.3f} {worst(errors[(CENTRAL_SPLIT, 'flat')]):>6.2f} "
              f"{rms(errors[(CENTRAL_SPLIT, 'structure')]):>10.1f} "
              f"{worst(errors[(CENTRAL_SPLIT, 'structure')]):>7.0f}")

    print(f"rms of 25*var itself at leak 4: flat {rms(results[4][('exact', 'flat')]):.0f}, "
          f"structure {rms(results[4][('exact', 'structure')]):.3g}")

    print()
    print("dead bands for a constant input (largest stuck error)")
    print(f"{'leak':>4} | {'x^2 means: m DN':>16} {'x^2 DN^2':>9} {'g DN':>5} | "
          f"{'central: m DN':>14} {'v DN^2':>7} {'g DN':>6}")
    for k in LEAKS:
        square_m, square_s, square_g = dead_bands_square_means(k)
        m_band, v_band, g_band = dead_bands_split(k, CENTRAL_SPLIT)
        print(f"{k:>4} | {square_m:>16.5f} {square_s:>9.0f} {square_g:>5.0f} | "
              f"{m_band:>14.4f} {v_band:>7.4f} {g_band:>6.3f}")

    print()
    print("4000 then 4001 against a die that always reads 4001, central variance split, after 40 lines,")
    print("gain 1.0 and floor 1.0 DN^2 (reset values)")
    print(f"{'leak':>4} | {'m error DN':>10} {'v DN^2':>7} {'g DN':>5} | {'N25 step':>8} {'N25 steady':>10} "
          f"{'weight ratio':>12}")
    for k in LEAKS:
        step = model.column_update(4000, 0, 0, 0, 0, k, True)
        steady = model.column_update(4001, 0, 0, 0, 0, k, True)
        for y in range(1, 40):
            step = model.column_update(4001, *step, 1 if y == 1 else 0, k, False)
            steady = model.column_update(4001, *steady, 0, k, False)
        noise = [model.noise25(*model.box_sums([state] * 5, 2, 5), 16, 16) for state in (step, steady)]
        weights = [s * 2.0 ** -e for s, e in map(model.weight, noise)]
        print(f"{k:>4} | {step[0] / 32 - 4001:>10.4f} {step[1] / 16:>7.4f} {step[2] / 8:>5.3f} | "
              f"{noise[0]:>8} {noise[1]:>10} {weights[0] / weights[1]:>12.3f}")

    print()
    print("fraction bits of m/v/g moved within the 60; noise is 25*(var + mean g) at gain 1.0,")
    print("band is the stuck v plus the stuck g for a constant input (DN^2 at gain 1.0)")
    header = f"{'split':>6}"
    for k in ALTERNATIVE_LEAKS:
        header += f" | leak {k}: {'flat noise rms':>14} {'worst':>6} {'struct rms':>10} {'band':>5}"
    print(header)
    for split in ALTERNATIVE_SPLITS:
        row = f"{'%d/%d/%d' % split:>6}"
        for k in ALTERNATIVE_LEAKS:
            errors = results[k]
            noise = errors[((split, "noise"), "flat")]
            _, v_band, g_band = dead_bands_split(k, split)
            row += (f" | {'':>7} {rms(noise):>14.3f} {worst(noise):>6.2f} "
                    f"{rms(errors[(split, 'structure')]):>10.1f} {v_band + g_band:>5.2f}")
        print(row)
    print(f"\nrun time {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
