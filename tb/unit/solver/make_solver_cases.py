#!/usr/bin/env python3
import argparse
import json
import os
from fractions import Fraction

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
    rows = slice(3, height)
    columns = slice(3, x_last + 1)
    operands = [plane[3 + dy:height + dy, 3 + dx:x_last + 1 + dx] for dx, dy in CAUSAL]
    operands.append(luma[rows, 6:2 * x_last + 1:2] if chroma else np.zeros_like(plane[rows, columns]))
    operands.append(plane[rows, columns])
    return np.stack([operand.ravel() for operand in operands], axis=1).astype(np.int64)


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


def correlate(field, horizontal, vertical):
    for x in range(1, field.shape[1]):
        field[:, x] += horizontal * field[:, x - 1]
    for y in range(1, field.shape[0]):
        field[y, :] += vertical * field[y - 1, :]
    return field


def residual_plane(rng, width, style, sigma, coupling=None):
    field = correlate(rng.normal(0.0, sigma, (32, width)), style["horizontal"], style["vertical"])
    field += style["offset"] + style["ramp"] * (np.arange(32)[:, None] - 16.0)
    if style["stripes"]:
        field += rng.integers(-style["stripes"], style["stripes"] + 1, width)[None, :]
    if coupling is not None:
        field += style["coupling"] * coupling[:, 0::2]
    for _ in range(style["impulses"]):
        field[rng.integers(0, 32), rng.integers(0, width)] = rng.choice((-1.0, 1.0)) * rng.uniform(100.0, 250.0)
    return np.clip(np.rint(field), -128, 127).astype(np.int64)


def residual_sums(rng, picks, style, scale=1):
    totals = [np.zeros((26, 26), dtype=np.int64) for _ in range(3)]
    histogram = [0] * 48
    for _ in range(picks):
        luma = residual_plane(rng, 32, style, style["sigma"])
        planes = [luma] + [residual_plane(rng, 16, style, style["chroma_sigma"], luma) for _ in range(2)]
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


def random_style(rng):
    sigma = float(np.exp(rng.uniform(np.log(0.3), np.log(40.0))))
    return {
        "sigma": sigma,
        "chroma_sigma": sigma * float(np.exp(rng.uniform(np.log(0.2), np.log(2.0)))),
        "horizontal": float(rng.uniform(-0.5, 0.9)),
        "vertical": float(rng.uniform(-0.3, 0.7)),
        "offset": float(rng.uniform(-3.0, 3.0) * sigma) if rng.random() < 0.4 else 0.0,
        "ramp": float(rng.uniform(-0.2, 0.2) * sigma) if rng.random() < 0.3 else 0.0,
        "impulses": int(rng.integers(1, 12)) if rng.random() < 0.3 else 0,
        "stripes": 0,
        "coupling": float(rng.uniform(0.0, 0.8)),
    }


FRAME_CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "frame_cases.json")


def frame_cases():
    with open(FRAME_CASES) as handle:
        return json.load(handle)["frames"]


def base_case(rng):
    return {
        "no_pick": 0,
        "count_threshold": 256,
        "pivot_min": 0x3F800000,
        "previous_coefficients": [int(v) for v in rng.integers(-128, 128, 74)],
        "previous_shift": int(rng.integers(0, 64)),
        "previous_scale": [int(v) for v in rng.integers(0, 256, 48)],
    }


def make_cases(rng, sweep):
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

    cases += frame_cases()

    # residual statistics of a few picks, then exact and near dependence between taps
    styles = [
        ("one_pick_small", 1, 0x3F800000, {"sigma": 1.5, "chroma_sigma": 1.0, "horizontal": 0.6}),
        ("two_picks_offset", 2, 0x3F800000, {"sigma": 2.0, "horizontal": 0.5, "vertical": 0.2, "offset": 5.0}),
        ("ramp_and_impulses", 2, 0x3F800000, {"sigma": 3.0, "horizontal": 0.4, "ramp": 0.3, "impulses": 6}),
        ("near_constant", 3, 0x3F800000, {"sigma": 0.35, "chroma_sigma": 0.3, "horizontal": 0.2, "offset": -1.0}),
        ("anticorrelated", 2, 0x3F800000, {"sigma": 8.0, "chroma_sigma": 5.0, "horizontal": -0.45, "vertical": -0.25}),
        ("saturated", 2, 0x3F800000, {"sigma": 90.0, "chroma_sigma": 60.0, "horizontal": 0.3}),
        ("constant_luma", 2, 0x3F800000, {"sigma": 0.0, "chroma_sigma": 2.0, "offset": 3.0, "coupling": 0.0}),
        ("column_stripes", 2, 0x3F800000, {"sigma": 0.0, "chroma_sigma": 0.0, "stripes": 40}),
        ("stripes_and_flecks", 2, 0x00000000, {"sigma": 0.0, "chroma_sigma": 0.0, "stripes": 60, "impulses": 3}),
    ]
    for name, picks, pivot_min, settings in styles:
        style = {"sigma": 1.0, "chroma_sigma": 0.7, "horizontal": 0.0, "vertical": 0.0, "offset": 0.0, "ramp": 0.0,
                 "impulses": 0, "stripes": 0, "coupling": 0.3}
        style.update(settings)
        case = base_case(rng)
        case["name"] = name
        case["sums"], case["histogram"] = residual_sums(rng, picks, style)
        case["count_threshold"] = 320
        case["pivot_min"] = pivot_min
        cases.append(case)

    for index in range(sweep):
        case = base_case(rng)
        case["name"] = f"sweep{index}"
        picks = int(rng.choice((1, 1, 2, 2, 3, 4, 8)))
        scale = int(rng.choice((1, 1, 1, 1, 3, 257, 40961)))
        case["sums"], case["histogram"] = residual_sums(rng, picks, random_style(rng), scale)
        case["count_threshold"] = int(rng.choice((0, 64, 256, 320, 1024)))
        case["pivot_min"] = int(rng.choice((0x3F800000, 0x3F800000, 0x00000000, 0x41200000)))
        cases.append(case)

    return cases


CORNERS = (
    "difference exactly zero",
    "difference cancels 8 to 19 bits",
    "difference cancels 20 or more bits",
    "operand aligned past the guard bits",
    "difference carries into the next binade",
    "difference rounds to even on a tie",
    "product rounds to even on a tie",
    "product rounds up into the next binade",
    "reciprocal of a power of two",
)


# operands and results of every golden difference, product and division
class Recorder:
    def __init__(self):
        self.operations = {"sub": [], "mul": [], "div": []}
        self.originals = {}

    def __enter__(self):
        for name, record in self.operations.items():
            original = getattr(golden, name)
            self.originals[name] = original

            def recorded(a, b, original=original, record=record):
                result = original(a, b)
                record.append((a, b, result))
                return result

            setattr(golden, name, recorded)
        return self

    def __exit__(self, *exception):
        for name, original in self.originals.items():
            setattr(golden, name, original)


def exponents(values):
    return ((values.view(np.uint32) >> np.uint32(23)) & np.uint32(0xFF)).astype(np.int64)


def rounding(exact, result):
    wide = result.astype(np.float64)
    error = exact - wide
    toward = np.where(error > 0, np.float32(np.inf), np.float32(-np.inf)).astype(np.float32)
    with np.errstate(all="ignore"):
        neighbour = np.nextafter(result, toward).astype(np.float64)
    tie = (error != 0) & (2.0 * error == neighbour - wide)
    fraction_zero = (result.view(np.uint32) & np.uint32(golden.FRACTION)) == 0
    binade = (error != 0) & fraction_zero & (np.abs(exact) < np.abs(wide))
    return tie, binade


def count_corners(recorder):
    counts = dict.fromkeys(CORNERS, 0)
    for name in ("sub", "mul"):
        record = recorder.operations[name]
        if not record:
            continue
        values = np.array(record, dtype=np.float32)
        a, b, result = values[:, 0], values[:, 1], values[:, 2]
        exponent_a, exponent_b, exponent_result = exponents(a), exponents(b), exponents(result)
        live = (exponent_a != 0) & (exponent_b != 0) & (exponent_a != 0xFF) & (exponent_b != 0xFF)
        live &= exponent_result != 0xFF
        if name == "sub":
            top = np.maximum(exponent_a, exponent_b)
            distance = np.abs(exponent_a - exponent_b)
            exact = a.astype(np.float64) - b.astype(np.float64)
            tie, _ = rounding(exact, result)
            near = live & (distance <= 28)
            cancelled = top - exponent_result
            nonzero = live & (exponent_result != 0)
            counts["difference exactly zero"] += int(np.sum(live & (exponent_result == 0)))
            counts["difference cancels 8 to 19 bits"] += int(np.sum(nonzero & (cancelled >= 8) & (cancelled < 20)))
            counts["difference cancels 20 or more bits"] += int(np.sum(nonzero & (cancelled >= 20)))
            counts["operand aligned past the guard bits"] += int(np.sum(live & (distance >= 27)))
            counts["difference carries into the next binade"] += int(np.sum(nonzero & (exponent_result > top)))
            counts["difference rounds to even on a tie"] += int(np.sum(near & tie))
        else:
            exact = a.astype(np.float64) * b.astype(np.float64)
            tie, binade = rounding(exact, result)
            counts["product rounds to even on a tie"] += int(np.sum(live & tie))
            counts["product rounds up into the next binade"] += int(np.sum(live & binade))
    for _, divisor, _ in recorder.operations["div"]:
        bits = golden.to_bits(divisor)
        if bits & golden.EXPONENT not in (0, golden.EXPONENT) and bits & golden.FRACTION == 0:
            counts["reciprocal of a power of two"] += 1
    return counts


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def lines_of(word, count):
    return [(word >> (128 * i)) & ((1 << 128) - 1) for i in range(count)]


def write_case(path, case):
    with Recorder() as recorder:
        coefficients, shift, scale, status, detail = golden.solve(case)
    expected = case.get("model")
    if expected is not None:
        assert expected == {"coefficients": coefficients, "shift": shift, "scale": scale, "status": status}, \
            f"{case['name']}: the golden solver and the reference model disagree"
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
    return coefficients, shift, status, detail, count_corners(recorder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--sweep", type=int, default=24)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    cases = make_cases(rng, arguments.sweep)
    totals = dict.fromkeys(CORNERS, 0)
    for index, case in enumerate(cases):
        coefficients, shift, status, detail, corners = write_case(os.path.join(arguments.out, f"case{index}.hex"), case)
        for name, count in corners.items():
            totals[name] += count
        failed = {plane: at for plane, at in detail.items() if isinstance(at, int)}
        kept = sum(1 for word in case["histogram"]
                   if not ((word >> 40) >= case["count_threshold"] and (word >> 40) > 0))
        largest = max(abs(value) for sums in case["sums"] for value in sums)
        print(f"case{index} {case['name']}: status {status:05b} shift {shift:06b} "
              f"failed pivots {failed} kept bins {kept} largest sum {largest}")
    with open(os.path.join(arguments.out, "count.txt"), "w") as handle:
        handle.write(f"{len(cases)}\n")

    # every arithmetic corner must occur somewhere in the set
    missing = [name for name, count in totals.items() if count == 0]
    for name, count in totals.items():
        print(f"corner {name}: {count}")
    if missing:
        raise SystemExit(f"cases miss the corners: {', '.join(missing)}")


if __name__ == "__main__":
    main()
