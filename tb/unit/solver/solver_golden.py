import math
from fractions import Fraction

import numpy as np

SIGN = 0x80000000
EXPONENT = 0x7F800000
FRACTION = 0x007FFFFF
CANONICAL_NAN = 0x7FC00000


SMALLEST_NORMAL = 2.0 ** -126
POSITIVE_ZERO = np.float32(0.0)
NEGATIVE_ZERO = np.float32(-0.0)


def to_bits(value):
    return int(np.float32(value).view(np.uint32))


def from_bits(bits):
    return np.uint32(bits & 0xFFFFFFFF).view(np.float32)


def flush(value):
    value = np.float32(value)
    if 0.0 < abs(float(value)) < SMALLEST_NORMAL:
        return NEGATIVE_ZERO if np.signbit(value) else POSITIVE_ZERO
    return value


def is_nan_bits(bits):
    return (bits & EXPONENT) == EXPONENT and (bits & FRACTION) != 0


# overflow and invalid results are expected, callers run these under np.errstate
def add(a, b):
    return flush(flush(a) + flush(b))


def sub(a, b):
    return flush(flush(a) - flush(b))


def mul(a, b):
    return flush(flush(a) * flush(b))


def div(a, b):
    return flush(np.float32(flush(a) / flush(b)))


def sqrt(a):
    return flush(np.sqrt(flush(a)))


def from_int(value):
    # exact round to nearest even, checked against the numpy conversion
    result = np.array([value], dtype=np.int64).astype(np.float32)[0]
    magnitude = abs(value)
    if magnitude == 0:
        expected = 0
    else:
        width = magnitude.bit_length()
        if width <= 24:
            rounded = magnitude << (24 - width)
        else:
            drop = width - 24
            rounded = magnitude >> drop
            remainder = magnitude - (rounded << drop)
            half = 1 << (drop - 1)
            if remainder > half or (remainder == half and rounded & 1):
                rounded += 1
        exponent = 127 + width - 1
        if rounded == 1 << 24:
            rounded >>= 1
            exponent += 1
        expected = (exponent << 23) | (rounded & FRACTION)
        if value < 0:
            expected |= SIGN
    assert to_bits(result) == expected, (value, hex(to_bits(result)), hex(expected))
    return result


def to_int(value, shift, unsigned):
    value = flush(value)
    bits = to_bits(value)
    negative = bool(bits & SIGN)
    if is_nan_bits(bits):
        return 0
    if (bits & 0x7FFFFFFF) == EXPONENT:
        magnitude = 256
    else:
        scaled = abs(Fraction(float(value))) * (1 << shift)
        magnitude = min(256, math.floor(scaled + Fraction(1, 2)))
    if unsigned:
        return 0 if negative else min(255, magnitude)
    return -min(magnitude, 128) if negative else min(magnitude, 127)


def greater(a, b):
    return bool(flush(a) > flush(b))


def entry_index(i, j, taps):
    return i * taps - i * (i - 1) // 2 + (j - i)


@np.errstate(all="ignore")
def solve_plane(sums, taps, pivot_min, pivots=None):
    matrix = [[None] * taps for _ in range(taps)]
    for i in range(taps):
        for j in range(i, taps):
            matrix[i][j] = matrix[j][i] = from_int(sums[entry_index(i, j, taps)])
    cross_base = taps * (taps + 1) // 2
    rhs = [from_int(sums[cross_base + i]) for i in range(taps)]

    lower = [[None] * taps for _ in range(taps)]
    weighted = [[None] * taps for _ in range(taps)]
    pivot = [None] * taps
    reciprocal = [None] * taps
    for j in range(taps):
        for k in range(j):
            weighted[j][k] = mul(lower[j][k], pivot[k])
        value = matrix[j][j]
        for k in range(j):
            value = sub(value, mul(weighted[j][k], lower[j][k]))
        pivot[j] = value
        if pivots is not None:
            pivots.append(value)
        if not (greater(value, pivot_min) and greater(value, np.float32(0.0))):
            return None, j
        reciprocal[j] = div(np.float32(1.0), value)
        for i in range(j + 1, taps):
            accumulator = matrix[i][j]
            for k in range(j):
                accumulator = sub(accumulator, mul(lower[i][k], weighted[j][k]))
            lower[i][j] = mul(accumulator, reciprocal[j])

    forward = []
    for i in range(taps):
        value = rhs[i]
        for k in range(i):
            value = sub(value, mul(lower[i][k], forward[k]))
        forward.append(value)
    scaled = [mul(forward[i], reciprocal[i]) for i in range(taps)]
    coefficients = [None] * taps
    for i in reversed(range(taps)):
        value = scaled[i]
        for k in range(taps - 1, i, -1):
            value = sub(value, mul(lower[k][i], coefficients[k]))
        coefficients[i] = value
    return coefficients, None


def coefficient_shift(coefficients):
    for shift in (9, 8, 7, 6):
        if all(abs(float(c)) * (1 << shift) < 127.5 for c in coefficients):
            return shift
    return 6


PLANE_TAPS = (24, 25, 25)
PLANE_FIRST = (0, 24, 49)


@np.errstate(all="ignore")
def solve(case):
    coefficients = list(case["previous_coefficients"])
    shift_field = case["previous_shift"]
    scale = list(case["previous_scale"])
    if case["no_pick"]:
        return coefficients, shift_field, scale, 1, {}
    status = 0
    detail = {}
    pivot_min = from_bits(case["pivot_min"])
    for plane in range(3):
        taps = PLANE_TAPS[plane]
        result, failed_at = solve_plane(case["sums"][plane], taps, pivot_min)
        if result is None:
            status |= 2 << plane
            detail[plane] = failed_at
            continue
        shift = coefficient_shift(result)
        for i, value in enumerate(result):
            power = from_bits((127 + shift) << 23)
            coefficients[PLANE_FIRST[plane] + i] = to_int(mul(value, power), 0, False)
        shift_field = (shift_field & ~(3 << (2 * plane))) | ((shift - 6) << (2 * plane))
        detail[plane] = [to_bits(c) for c in result]
    for index, word in enumerate(case["histogram"]):
        energy = word & ((1 << 40) - 1)
        count = word >> 40
        if count >= case["count_threshold"] and count > 0:
            root = sqrt(div(from_int(energy), from_int(count)))
            scale[index] = to_int(mul(root, np.float32(8.0)), 0, True)
        else:
            status |= 16
    return coefficients, shift_field, scale, status, detail
