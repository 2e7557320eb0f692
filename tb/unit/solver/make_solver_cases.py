#!/usr/bin/env python3
import argparse
import os

import numpy as np

import solver_golden as golden

CAUSAL = [(dx, dy) for dy in (-3, -2, -1) for dx in range(-3, 4)] + [(-3, 0), (-2, 0), (-1, 0)]
MARGIN = 8


def autoregressive(rng, width, height, taps, sigma, coupling=None, weight=0.0):
    field = np.zeros((height + MARGIN, width + 2 * MARGIN))
    noise = rng.normal(0.0, sigma, field.shape)
    for y in range(3, field.shape[0]):
        for x in range(3, field.shape[1] - 3):
            value = noise[y, x]
            for (dx, dy), coefficient in taps:
                value += coefficient * field[y + dy, x + dx]
            if coupling is not None and y >= MARGIN and MARGIN <= x < MARGIN + width:
                value += weight * coupling[y - MARGIN, 2 * (x - MARGIN)]
            field[y, x] = value
    block = field[MARGIN:, MARGIN:MARGIN + width]
    return np.clip(np.rint(block), -128, 127).astype(np.int64)


def random_taps(rng, strength):
    chosen = rng.choice(len(CAUSAL), 4, replace=False)
    values = rng.normal(0.0, 1.0, 4)
    values *= strength / np.sum(np.abs(values))
    return [(CAUSAL[c], v) for c, v in zip(chosen, values)]


def windows(plane, luma, chroma):
    height, width = plane.shape
    x_last = 28 if not chroma else 12
    rows = []
    for y in range(3, height):
        for x in range(3, x_last + 1):
            window = [plane[y + dy, x + dx] for dx, dy in CAUSAL]
            window.append(luma[y, 2 * x] if chroma else 0)
            window.append(plane[y, x])
            rows.append(window)
    return np.array(rows, dtype=np.int64)


def entries(matrix, taps):
    values = []
    for i in range(taps):
        for j in range(i, taps):
            values.append(int(matrix[i, j]))
    for i in range(taps):
        values.append(int(matrix[i, 25]))
    return values


def build_sums(rng, picks, sigma, strength, flat=(), scale=1, chroma_gain=0.6):
    totals = [np.zeros((26, 26), dtype=np.int64) for _ in range(3)]
    histogram = [0] * 48
    luma_taps = random_taps(rng, strength)
    chroma_taps = [random_taps(rng, strength * 0.8), random_taps(rng, strength * 0.8)]
    for _ in range(picks):
        luma = autoregressive(rng, 32, 32, luma_taps, sigma)
        planes = [luma]
        for index in range(2):
            if index + 1 in flat:
                planes.append(np.zeros((32, 16), dtype=np.int64))
            else:
                planes.append(autoregressive(rng, 16, 32, chroma_taps[index], sigma * chroma_gain, luma, 0.15))
        for plane in range(3):
            window = windows(planes[plane], luma, plane > 0)
            totals[plane] += window.T @ window
        level = rng.integers(0, 1024)
        for plane in range(3):
            block = planes[plane]
            for region_y in range(4):
                for region_x in range(block.shape[1] // 8):
                    region = block[8 * region_y:8 * region_y + 8, 8 * region_x:8 * region_x + 8]
                    mean = int(np.clip(level + rng.integers(-40, 41), 0, 1023))
                    index = plane * 16 + (mean >> 6)
                    energy = (histogram[index] & ((1 << 40) - 1)) + int(np.sum(region * region))
                    count = (histogram[index] >> 40) + 64
                    histogram[index] = ((count & 0xFFFFFF) << 40) | (energy & ((1 << 40) - 1))
    sums = [[value * scale for value in entries(totals[plane], golden.PLANE_TAPS[plane])] for plane in range(3)]
    for plane in range(3):
        for value in sums[plane]:
            assert -(1 << 47) <= value < (1 << 47)
    return sums, histogram


def base_case(rng):
    return {
        "no_pick": 0,
        "count_threshold": 256,
        "pivot_min": 0x3F800000,
        "previous_coefficients": [int(v) for v in rng.integers(-128, 128, 74)],
        "previous_shift": int(rng.integers(0, 64)),
        "previous_scale": [int(v) for v in rng.integers(0, 256, 48)],
    }


def make_cases(rng):
    cases = []

    case = base_case(rng)
    case["name"] = "typical"
    case["sums"], case["histogram"] = build_sums(rng, 12, 6.0, 0.7)
    cases.append(case)

    case = base_case(rng)
    case["name"] = "large_sums"
    case["sums"], case["histogram"] = build_sums(rng, 40, 30.0, 0.9, scale=4099)
    case["count_threshold"] = 64
    case["histogram"][5] = (64 << 40) | (64 * 2000)
    cases.append(case)

    case = base_case(rng)
    case["name"] = "flat_chroma_fails"
    case["sums"], case["histogram"] = build_sums(rng, 6, 4.0, 0.5, flat=(1,))
    case["count_threshold"] = 512
    cases.append(case)

    case = base_case(rng)
    case["name"] = "pivot_threshold"
    case["sums"], case["histogram"] = build_sums(rng, 10, 4.0, 0.8, chroma_gain=4.0)
    pivots = []
    golden.solve_plane(case["sums"][0], 24, golden.from_bits(0xFF800000), pivots)
    case["pivot_min"] = golden.to_bits(np.float32(np.sort(np.array(pivots, dtype=np.float32))[10]))
    case["count_threshold"] = 0
    cases.append(case)

    case = base_case(rng)
    case["name"] = "no_pick"
    case["sums"], case["histogram"] = build_sums(rng, 2, 5.0, 0.6)
    case["no_pick"] = 1
    cases.append(case)

    case = base_case(rng)
    case["name"] = "strong_model"
    case["sums"], case["histogram"] = build_sums(rng, 20, 12.0, 0.97)
    case["pivot_min"] = 0x807FFFFF
    case["count_threshold"] = 128
    cases.append(case)

    case = base_case(rng)
    case["name"] = "flat_cr_fails"
    case["sums"], case["histogram"] = build_sums(rng, 8, 7.0, 0.75, flat=(2,))
    case["count_threshold"] = 300
    cases.append(case)

    return cases


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def lines_of(word, count):
    return [(word >> (128 * i)) & ((1 << 128) - 1) for i in range(count)]


def write_case(path, case):
    coefficients, shift, scale, status, detail = golden.solve(case)
    lines = [(case["no_pick"] << 64) | (case["count_threshold"] << 32) | case["pivot_min"],
             (status << 16) | (shift << 8) | case["previous_shift"]]
    lines += lines_of(pack(case["previous_coefficients"], 8), 5)
    lines += lines_of(pack(case["previous_scale"], 8), 3)
    lines += lines_of(pack(coefficients, 8), 5)
    lines += lines_of(pack(scale, 8), 3)
    for plane in range(3):
        values = case["sums"][plane] + [0] * (350 - len(case["sums"][plane]))
        for word in range(175):
            even = values[2 * word] & ((1 << 48) - 1)
            odd = values[2 * word + 1] & ((1 << 48) - 1)
            lines.append((odd << 64) | even)
    lines += case["histogram"]
    with open(path, "w") as handle:
        for line in lines:
            handle.write(f"{line:032x}\n")
    return coefficients, shift, status, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    cases = make_cases(rng)
    for index, case in enumerate(cases):
        coefficients, shift, status, detail = write_case(os.path.join(arguments.out, f"case{index}.hex"), case)
        failed = {plane: at for plane, at in detail.items() if isinstance(at, int)}
        kept = sum(1 for word in case["histogram"]
                   if not ((word >> 40) >= case["count_threshold"] and (word >> 40) > 0))
        print(f"case{index} {case['name']}: status {status:05b} shift {shift:06b} "
              f"failed pivots {failed} kept bins {kept}")
    with open(os.path.join(arguments.out, "count.txt"), "w") as handle:
        handle.write(f"{len(cases)}\n")


if __name__ == "__main__":
    main()
