#!/usr/bin/env python3
import argparse
import os

import numpy as np

import solver_golden as golden

SPECIALS = np.array([
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000,
    0x00800001, 0x00FFFFFF, 0x01000000, 0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF,
    0x40000000, 0x3F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00001, 0x7F800001, 0x3E7F0000, 0x3EFF0000, 0x3F7F0000, 0x3FFF0000,
    0x42FF0000, 0x1F800000, 0x20000000, 0x5F800000, 0x34000000, 0x33800000,
], dtype=np.uint32)


def flush_bits(bits):
    bits = bits.astype(np.uint32)
    tiny = (bits & np.uint32(golden.EXPONENT)) == 0
    return np.where(tiny, bits & np.uint32(golden.SIGN), bits).astype(np.uint32)


def canonical(bits):
    nan = ((bits & np.uint32(golden.EXPONENT)) == np.uint32(golden.EXPONENT)) & \
        ((bits & np.uint32(golden.FRACTION)) != 0)
    return np.where(nan, np.uint32(golden.CANONICAL_NAN), bits).astype(np.uint32)


def as_float(bits):
    return flush_bits(bits).view(np.float32)


def finish(values):
    return canonical(flush_bits(values.astype(np.float32).view(np.uint32)))


def pack(exponent, fraction, sign):
    return ((sign.astype(np.uint32) << np.uint32(31)) | (exponent.astype(np.uint32) << np.uint32(23))
            | (fraction.astype(np.uint32) & np.uint32(golden.FRACTION))).astype(np.uint32)


def random_bits(rng, count):
    return rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)


def random_float(rng, count, low, high):
    exponent = rng.integers(low, high + 1, count)
    return pack(exponent, rng.integers(0, 1 << 23, count), rng.integers(0, 2, count))


def pairs(rng, count, exponent_pairs):
    parts_a = [random_bits(rng, count // 4)]
    parts_b = [random_bits(rng, count // 4)]
    remaining = count - count // 4
    share = remaining // len(exponent_pairs)
    for low_a, high_a, offset_low, offset_high in exponent_pairs:
        exponent_a = rng.integers(low_a, high_a + 1, share)
        exponent_b = np.clip(exponent_a + rng.integers(offset_low, offset_high + 1, share), 0, 255)
        parts_a.append(pack(exponent_a, rng.integers(0, 1 << 23, share), rng.integers(0, 2, share)))
        parts_b.append(pack(exponent_b, rng.integers(0, 1 << 23, share), rng.integers(0, 2, share)))
    grid_a = np.repeat(SPECIALS, len(SPECIALS))
    grid_b = np.tile(SPECIALS, len(SPECIALS))
    parts_a.append(grid_a)
    parts_b.append(grid_b)
    return np.concatenate(parts_a), np.concatenate(parts_b)


def all_ones_cases(rng, count):
    # products and quotients whose 24-bit significand is all ones just under the smallest normal
    exponent = rng.integers(1, 127, count)
    sign = rng.integers(0, 2, count)
    a = pack(exponent, np.full(count, golden.FRACTION), sign)
    factor = pack(127 - exponent, np.zeros(count, dtype=np.int64), 1 - sign)
    divisor = pack(127 + exponent, np.zeros(count, dtype=np.int64), sign)
    near = pack(127 - exponent, rng.integers(0, 4, count), sign)
    return a, factor, divisor, near


def write(path, lines):
    with open(path, "w") as handle:
        handle.write(f"{len(lines):032x}\n")
        for line in lines:
            handle.write(f"{line:032x}\n")


def add_vectors(rng, count):
    a, b = pairs(rng, count, [(1, 254, -2, 2), (1, 254, -30, 30), (1, 8, -3, 3), (240, 254, -1, 1),
                              (1, 254, 0, 0)])
    cancel = random_bits(rng, 500)
    a = np.concatenate([a, cancel])
    b = np.concatenate([b, cancel])
    subtract = rng.integers(0, 2, len(a)).astype(np.uint32)
    subtract[-500:] = 1
    with np.errstate(all="ignore"):
        result = np.where(subtract == 1, as_float(a) - as_float(b), as_float(a) + as_float(b))
    expected = finish(result)
    return [(int(s) << 96) | (int(x) << 64) | (int(y) << 32) | int(r)
            for s, x, y, r in zip(subtract, a, b, expected)]


def mul_vectors(rng, count):
    a, b = pairs(rng, count, [(1, 254, -254, 254), (1, 126, 0, 2), (64, 190, -64, 64)])
    # exponent sums around the smallest normal and the overflow edge
    share = count // 8
    exponent_a = rng.integers(1, 254, share)
    exponent_b = np.clip(127 - exponent_a + rng.integers(-2, 2, share), 1, 254)
    a = np.concatenate([a, pack(exponent_a, rng.integers(0, 1 << 23, share), rng.integers(0, 2, share))])
    b = np.concatenate([b, pack(exponent_b, rng.integers(0, 1 << 23, share), rng.integers(0, 2, share))])
    exponent_b = np.clip(254 + 127 - exponent_a + rng.integers(-2, 2, share), 1, 254)
    a = np.concatenate([a, pack(exponent_a, rng.integers(0, 1 << 23, share), rng.integers(0, 2, share))])
    b = np.concatenate([b, pack(exponent_b, rng.integers(0, 1 << 23, share), rng.integers(0, 2, share))])
    ones, factor, _, near = all_ones_cases(rng, 2000)
    a = np.concatenate([a, ones, ones])
    b = np.concatenate([b, factor, near])
    # short significands give exact ties, with the sticky bits in any byte of the product
    short = []
    for _ in range(2):
        kept = rng.integers(0, 24, share)
        mask = ((np.uint64(1) << np.uint64(23)) - (np.uint64(1) << (np.uint64(23) - kept.astype(np.uint64))))
        fraction = rng.integers(0, 1 << 23, share).astype(np.uint64) & mask
        short.append(pack(rng.integers(64, 190, share), fraction, rng.integers(0, 2, share)))
    a = np.concatenate([a, short[0]])
    b = np.concatenate([b, short[1]])
    # products a round bit above a few low bits: b solves a * b = half + low modulo the round position
    significand_a = []
    significand_b = []
    for _ in range(share):
        first = int(rng.integers(0, 1 << 23)) | (1 << 23) | 1
        modulus = 1 << int(rng.integers(23, 25))
        position = int(rng.integers(0, 22))
        low = (int(rng.integers(0, 1 << 8)) << position) & ((1 << 22) - 1)
        second = ((modulus // 2 + low) * pow(first, -1, modulus)) % modulus
        significand_a.append(first)
        significand_b.append(second | (1 << 23))
    exponent = rng.integers(64, 190, (2, share))
    sign = rng.integers(0, 2, (2, share))
    a = np.concatenate([a, pack(exponent[0], np.array(significand_a), sign[0])])
    b = np.concatenate([b, pack(exponent[1], np.array(significand_b), sign[1])])
    with np.errstate(all="ignore"):
        expected = finish(as_float(a) * as_float(b))
    return [(int(x) << 64) | (int(y) << 32) | int(r) for x, y, r in zip(a, b, expected)]


def div_vectors(rng, count):
    a, b = pairs(rng, count, [(1, 254, -254, 254), (1, 126, 120, 130), (120, 254, -130, -120),
                              (64, 190, -3, 3)])
    ones, _, divisor, _ = all_ones_cases(rng, 2000)
    a = np.concatenate([a, ones])
    b = np.concatenate([b, divisor])
    with np.errstate(all="ignore"):
        expected = finish(as_float(a) / as_float(b))
    return [(int(x) << 64) | (int(y) << 32) | int(r) for x, y, r in zip(a, b, expected)]


def sqrt_vectors(rng, count):
    a = np.concatenate([random_bits(rng, count // 2), random_float(rng, count // 4, 1, 254),
                        random_float(rng, count // 4, 100, 160) & np.uint32(0x7FFFFFFF), SPECIALS,
                        pack(rng.integers(1, 255, 2000), np.full(2000, golden.FRACTION), np.zeros(2000))])
    with np.errstate(all="ignore"):
        expected = finish(np.sqrt(as_float(a)))
    return [(int(x) << 32) | int(r) for x, r in zip(a, expected)]


def from_int_vectors(rng, count):
    width = rng.integers(0, 48, count)
    magnitude = rng.integers(0, 1 << 47, count, dtype=np.int64) >> (47 - width)
    sign = rng.integers(0, 2, count).astype(bool)
    values = np.where(sign, -magnitude, magnitude)
    edges = [0, 1, -1, (1 << 47) - 1, -(1 << 47), (1 << 24) + 1, (1 << 24) + 3, (1 << 25) + 2,
             (1 << 40) - 1, (1 << 24) - 1, -((1 << 25) + 2), 0x7FFFFF800000, 0x7FFFFFC00000,
             0x7FFFFF000001]
    values = np.concatenate([values, np.array(edges, dtype=np.int64)])
    expected = values.astype(np.float32).view(np.uint32)
    for value, result in zip(values[:2000], expected[:2000]):
        assert golden.to_bits(golden.from_int(int(value))) == int(result)
    for value in edges:
        golden.from_int(value)
    return [((int(v) & ((1 << 48) - 1)) << 48) | int(r) for v, r in zip(values, expected)]


def to_int_vectors(rng, count):
    values = np.concatenate([random_float(rng, count // 2, 110, 140), random_bits(rng, count // 4),
                             random_float(rng, count // 4, 118, 135)])
    # exact halves
    halves = pack(rng.integers(120, 135, 4000), rng.integers(0, 1 << 8, 4000) << 15, rng.integers(0, 2, 4000))
    values = np.concatenate([values, halves, SPECIALS])
    shift = rng.integers(0, 16, len(values))
    shift[: len(values) // 2] = rng.choice([0, 3, 6, 7, 8, 9], len(values) // 2)
    unsigned = rng.integers(0, 2, len(values))
    with np.errstate(all="ignore"):
        flushed = as_float(values).astype(np.float64)
    nan = np.isnan(flushed)
    scaled = np.abs(np.where(nan, 0.0, flushed)) * np.exp2(shift)
    magnitude = np.minimum(256, np.floor(np.minimum(scaled, 1e6) + 0.5)).astype(np.int64)
    negative = (flush_bits(values) >> np.uint32(31)).astype(bool)
    signed = np.where(negative, -np.minimum(magnitude, 128), np.minimum(magnitude, 127))
    plain = np.where(negative, 0, np.minimum(magnitude, 255))
    result = np.where(nan, 0, np.where(unsigned == 1, plain, signed)) & 0xFF
    for index in range(0, len(values), 97):
        check = golden.to_int(golden.from_bits(int(values[index])), int(shift[index]), bool(unsigned[index]))
        assert check & 0xFF == int(result[index]), (hex(int(values[index])), shift[index], unsigned[index])
    return [(((int(m) << 4) | int(s)) << 96) | (int(v) << 64) | int(r)
            for m, s, v, r in zip(unsigned, shift, values, result)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    for name, maker in (("add", add_vectors), ("mul", mul_vectors), ("div", div_vectors),
                        ("sqrt", sqrt_vectors), ("from_int", from_int_vectors), ("to_int", to_int_vectors)):
        lines = maker(rng, arguments.count)
        write(os.path.join(arguments.out, f"{name}.hex"), lines)
        print(f"{name}: {len(lines)} vectors")


if __name__ == "__main__":
    main()
