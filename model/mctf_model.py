import math
import sys
from pathlib import Path

import numpy as np

TAPS = np.array([[0, 64, 0, 0],
                 [-4, 54, 16, -2],
                 [-4, 36, 36, -4],
                 [-2, 16, 54, -4]], dtype=np.int64)

LIMIT_X = 55
LIMIT_Y = 59

SOF = 0x1
EOF = 0x2
SOB = 0x4
EOS = 0x8

PLANE_Y = 0
PLANE_CB = 1
PLANE_CR = 2
PLANE_TAPS = (24, 25, 25)
COEF_OFFSET = (0, 24, 49)

PIVOT_FAIL = (0x02, 0x04, 0x08)
BIN_KEPT = 0x10

# the pick rule is exact only while the first pick of a frame is still running
# when the frame ends: at N_LANES = 12 a pick takes 58,368 cycles, so at most
# 27 blocks of 2,048 cycles
MAX_FRAME_BLOCKS = 27

FRAME_SIZE = 0x100
REF_STRIDE = 0x104
REF0_LUMA_BASE = 0x108
REF0_CHROMA_BASE = 0x10C
REF1_LUMA_BASE = 0x110
REF1_CHROMA_BASE = 0x114
CLAMP_COUNT = 0x11C
WEIGHT = 0x140
NOISE_INV = 0x180
COUNT_THRESHOLD = 0x200
PIVOT_MIN = 0x204
GRAIN_STATUS = 0x208
PICK_COUNT = 0x20C
SAT_COUNT = 0x210
FRAME_COUNT = 0x214
COEF_Y = 0x240
COEF_CB = 0x260
COEF_CR = 0x280
COEF_SHIFT = 0x2A0
SCALE = 0x2C0

COEF_BASE = (COEF_Y, COEF_CB, COEF_CR)

MASK32 = 0xFFFFFFFF


# vectors

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clamp_component(value, limit):
    if value > limit:
        return limit, 1
    if value < -limit:
        return -limit, 1
    return value, 0


def unpack_vector(beat):
    """Returns ((ref0 x, ref0 y), (ref1 x, ref1 y)) after the clamp, and the clamp count."""
    components = [signed8(beat >> (8 * k)) for k in range(4)]
    clamped = []
    count = 0
    for k, value in enumerate(components):
        value, hit = clamp_component(value, LIMIT_Y if k & 1 else LIMIT_X)
        clamped.append(value)
        count += hit
    return ((clamped[0], clamped[1]), (clamped[2], clamped[3])), count


# reference memory

def chroma_index(cx, plane):
    return 2 * cx + (1 if plane == PLANE_CR else 0)


def word_address(base, stride, index, yy):
    return base + yy * stride + 8 * (index // 6)


def read_plane(memory, base, stride, width, height, plane):
    """Decodes one plane (Wp x H) from a memory image of 64-bit words, line n at byte 8n."""
    if base % 8 or stride % 32:
        raise ValueError("base must be word aligned and stride a multiple of 32 bytes")
    yy = np.arange(height, dtype=np.int64)[:, None]
    if plane == PLANE_Y:
        index = np.arange(width, dtype=np.int64)[None, :]
    else:
        index = chroma_index(np.arange(width // 2, dtype=np.int64)[None, :], plane)
    words = memory[word_address(base, stride, index, yy) // 8]
    slots = (10 * (index % 6)).astype(np.uint64)
    return ((words >> slots) & np.uint64(0x3FF)).astype(np.int64)


# interpolation

def interpolate(plane, xi, yi, fx, fy):
    """Quarter-pel prediction with edge repeat; xi, yi integer positions, fx, fy phases."""
    rows, columns = plane.shape
    vertical = 0
    for j in range(4):
        yy = np.clip(yi - 1 + j, 0, rows - 1)
        horizontal = 0
        for k in range(4):
            xx = np.clip(xi - 1 + k, 0, columns - 1)
            horizontal = horizontal + TAPS[fx, k] * plane[yy, xx]
        vertical = vertical + TAPS[fy, j] * horizontal
    return np.clip((vertical + 2048) >> 12, 0, 1023)


def predict_block(reference, bx, by, vector_x, vector_y):
    """Luma and chroma predictions (32 x 32 each, chroma in pixel order) of one block."""
    luma, cb, cr = reference
    x = 32 * bx + np.arange(32, dtype=np.int64)[None, :]
    y = 32 * by + np.arange(32, dtype=np.int64)[:, None]
    yi = y + (vector_y >> 2)
    fy = vector_y & 3
    luma_pred = interpolate(luma, x + (vector_x >> 2), yi, vector_x & 3, fy)

    chroma_x = vector_x >> 1
    cx = x >> 1
    xi = cx + (chroma_x >> 2)
    fx = chroma_x & 3
    cb_pred = interpolate(cb, xi, yi, fx, fy)
    cr_pred = interpolate(cr, xi, yi, fx, fy)
    chroma_pred = np.where((x & 1) == 0, cb_pred, cr_pred)
    return luma_pred, chroma_pred


# filter

def reciprocal(divisor):
    return ((1 << 24) + divisor // 2) // divisor


def normalize(source, pred0, pred1, weight0, weight1):
    numerator = 64 * source + weight0 * pred0 + weight1 * pred1
    divisor = 64 + weight0 + weight1
    return np.minimum(1023, (numerator * reciprocal(divisor) + (1 << 23)) >> 24)


def block_sad(luma, chroma, luma_pred, chroma_pred):
    difference = np.abs(luma - luma_pred) + np.abs(chroma - chroma_pred)
    return difference.reshape(4, 8, 4, 8).sum(axis=(1, 3)).ravel()


def sample_weight(sad, noise_inv, weight_table):
    index = np.minimum(63, (sad * noise_inv) >> 16)
    return np.minimum(64, weight_table[index])


def filter_block(references, bx, by, luma, chroma, vectors, weight_table, noise_table):
    """Denoised luma and chroma of one block; vectors holds 16 clamped beats in 8x8 order."""
    v = 4 * (np.arange(32)[:, None] >> 3) + (np.arange(32)[None, :] >> 3)
    chroma_plane = 1 + (np.arange(32, dtype=np.int64)[None, :] & 1)
    luma_inv = noise_table[PLANE_Y * 16 + (luma >> 6)]
    chroma_inv = noise_table[chroma_plane * 16 + (chroma >> 6)]

    luma_pred = []
    chroma_pred = []
    luma_weight = []
    chroma_weight = []
    for r in range(2):
        vector_x = np.array([vectors[k][r][0] for k in range(16)], dtype=np.int64)[v]
        vector_y = np.array([vectors[k][r][1] for k in range(16)], dtype=np.int64)[v]
        prediction = predict_block(references[r], bx, by, vector_x, vector_y)
        sad = block_sad(luma, chroma, *prediction)[v]
        luma_pred.append(prediction[0])
        chroma_pred.append(prediction[1])
        luma_weight.append(sample_weight(sad, luma_inv, weight_table))
        chroma_weight.append(sample_weight(sad, chroma_inv, weight_table))

    luma_out = normalize(luma, luma_pred[0], luma_pred[1], luma_weight[0], luma_weight[1])
    chroma_out = normalize(chroma, chroma_pred[0], chroma_pred[1], chroma_weight[0], chroma_weight[1])
    return luma_out, chroma_out, (luma_weight, chroma_weight)


# grain estimator

def block_score(luma):
    values = [int(value) for value in luma.ravel()]
    total = sum(values)
    squares = sum(value * value for value in values)
    variance = (1024 * squares - total * total) >> 20
    gradient = int(np.abs(np.diff(luma.astype(np.int64), axis=1)).sum())
    return variance + (gradient >> 5)


def pick_blocks(scores):
    """Blocks of one frame that reach the lanes, in pick order.

    The first block is picked as it ends, because the lanes are idle. Later blocks
    compete for HELD (a strictly lower score replaces it), and HELD is picked at
    the frame end. This holds only while the first pick is still running when
    the frame's last block ends, and when the frame starts after the previous
    frame's results are published."""
    if not 1 <= len(scores) <= MAX_FRAME_BLOCKS:
        raise ValueError(f"pick rule modelled for 1 to {MAX_FRAME_BLOCKS} blocks a frame")
    if len(scores) == 1:
        return [0]
    held = 1
    for index in range(2, len(scores)):
        if scores[index] < scores[held]:
            held = index
    return [0, held]


def window_offset(tap):
    if tap < 21:
        return tap % 7 - 3, tap // 7 - 3
    return tap - 24, 0


def entry_list(taps):
    entries = [(i, j) for i in range(taps) for j in range(i, taps)]
    entries += [(i, 25) for i in range(taps)]
    return entries


def window_operands(residual, plane):
    """26 operands at every valid position of a plane (positions x rows, 26)."""
    samples = residual[plane]
    columns = samples.shape[1]
    operands = np.zeros((29, columns - 6, 26), dtype=np.int64)
    y = np.arange(3, 32)[:, None]
    x = np.arange(3, columns - 3)[None, :]
    for tap in range(24):
        dx, dy = window_offset(tap)
        operands[:, :, tap] = samples[y + dy, x + dx]
    if plane != PLANE_Y:
        operands[:, :, 24] = residual[PLANE_Y][y, 2 * x]
    operands[:, :, 25] = samples[y, x]
    return operands.reshape(-1, 26)


def wrap(value, bits, signed):
    value &= (1 << bits) - 1
    if signed and value >> (bits - 1):
        value -= 1 << bits
    return value


class Block:
    """What the grain partition keeps of one block: planes of source and residual."""

    def __init__(self, luma, chroma, luma_out, chroma_out):
        difference = [luma - luma_out, chroma - chroma_out]
        self.saturated = int(sum(((d < -128) | (d > 127)).sum() for d in difference))
        luma_residual = np.clip(difference[0], -128, 127)
        chroma_residual = np.clip(difference[1], -128, 127)
        self.source = (luma, chroma[:, 0::2], chroma[:, 1::2])
        self.residual = (luma_residual, chroma_residual[:, 0::2], chroma_residual[:, 1::2])
        self.score = block_score(luma)


class Grain:
    def __init__(self):
        self.count_threshold = 256
        self.pivot_min = 0x3F800000
        self.coef = [0] * 74
        self.shift = [0, 0, 0]
        self.scale = [0] * 48
        self.status = 0
        self.pick_count = 0
        self.frame_count = 0
        self.sat_count = 0
        self.published_count = []
        self.clear()

    def clear(self):
        self.sums = [[0] * len(entry_list(taps)) for taps in PLANE_TAPS]
        self.energy = [0] * 48
        self.count = [0] * 48

    def accumulate(self, block):
        for plane, taps in enumerate(PLANE_TAPS):
            operands = window_operands(block.residual, plane)
            products = operands.T @ operands
            sums = self.sums[plane]
            for e, (i, j) in enumerate(entry_list(taps)):
                sums[e] = wrap(sums[e] + int(products[i, j]), 48, True)

        for plane in range(3):
            source = block.source[plane]
            residual = block.residual[plane]
            for b in range(4):
                for a in range(source.shape[1] // 8):
                    region = (slice(8 * b, 8 * b + 8), slice(8 * a, 8 * a + 8))
                    mean = int(source[region].sum()) >> 6
                    energy = int((residual[region] ** 2).sum())
                    index = plane * 16 + (mean >> 6)
                    self.energy[index] = wrap(self.energy[index] + energy, 40, False)
                    self.count[index] = wrap(self.count[index] + 64, 24, False)

    def frame(self, blocks):
        for block in blocks:
            self.sat_count = (self.sat_count + block.saturated) & MASK32
        picks = pick_blocks([block.score for block in blocks])
        for index in picks:
            self.accumulate(blocks[index])
        self.publish(len(picks))
        return picks

    def normal_equations(self, plane):
        taps = PLANE_TAPS[plane]
        entries = entry_list(taps)
        sums = dict(zip(entries, self.sums[plane]))
        matrix = [[int_to_float(sums[(min(i, j), max(i, j))]) for j in range(taps)] for i in range(taps)]
        vector = [int_to_float(sums[(i, 25)]) for i in range(taps)]
        return matrix, vector

    def publish(self, picks):
        status = 0
        for plane, taps in enumerate(PLANE_TAPS):
            coef = solve(*self.normal_equations(plane), self.pivot_min)
            if coef is None:
                status |= PIVOT_FAIL[plane]
                continue
            shift, quantized = quantize(coef)
            self.coef[COEF_OFFSET[plane]:COEF_OFFSET[plane] + taps] = quantized
            self.shift[plane] = shift - 6
        for index in range(48):
            if self.count[index] >= self.count_threshold and self.count[index] > 0:
                self.scale[index] = scale_point(self.energy[index], self.count[index])
            else:
                status |= BIN_KEPT
        self.status = status
        self.pick_count = picks
        self.frame_count = (self.frame_count + 1) & MASK32
        self.published_count.append(list(self.count))
        self.clear()


# fp32 solver

SMALLEST_NORMAL = np.float32(2.0 ** -126)
ZERO = np.float32(0.0)
ONE = np.float32(1.0)
EIGHT = np.float32(8.0)


def flush(value):
    value = np.float32(value)
    if value != 0 and abs(value) < SMALLEST_NORMAL:
        return np.float32(math.copysign(0.0, float(value)))
    return value


def fp_sub(a, b):
    with np.errstate(all="ignore"):
        return flush(flush(a) - flush(b))


def fp_mul(a, b):
    with np.errstate(all="ignore"):
        return flush(flush(a) * flush(b))


def fp_div(a, b):
    with np.errstate(all="ignore"):
        return flush(flush(a) / flush(b))


def fp_sqrt(a):
    with np.errstate(all="ignore"):
        return flush(np.sqrt(flush(a)))


def int_to_float(value):
    # exact in double below 2^53, so the conversion to fp32 rounds once
    if abs(value) >= 1 << 53:
        raise ValueError("integer too wide")
    return flush(np.float32(float(value)))


def bits_to_float(bits):
    return np.array([bits & MASK32], dtype=np.uint32).view(np.float32)[0]


def float_to_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def solve(matrix, vector, pivot_min_bits):
    """LDL^T solution in fp32, or None when a pivot fails."""
    size = len(vector)
    threshold = flush(bits_to_float(pivot_min_bits))
    lower = [[ZERO] * size for _ in range(size)]
    scaled = [[ZERO] * size for _ in range(size)]
    diagonal = [ZERO] * size
    inverse = [ZERO] * size

    for j in range(size):
        for k in range(j):
            scaled[j][k] = fp_mul(lower[j][k], diagonal[k])
        pivot = matrix[j][j]
        for k in range(j):
            pivot = fp_sub(pivot, fp_mul(scaled[j][k], lower[j][k]))
        diagonal[j] = pivot
        if not (pivot > threshold and pivot > 0):
            return None
        inverse[j] = fp_div(ONE, pivot)
        for i in range(j + 1, size):
            accumulator = matrix[i][j]
            for k in range(j):
                accumulator = fp_sub(accumulator, fp_mul(lower[i][k], scaled[j][k]))
            lower[i][j] = fp_mul(accumulator, inverse[j])

    forward = []
    for i in range(size):
        z = vector[i]
        for k in range(i):
            z = fp_sub(z, fp_mul(lower[i][k], forward[k]))
        forward.append(z)
    middle = [fp_mul(forward[i], inverse[i]) for i in range(size)]

    coef = [ZERO] * size
    for i in range(size - 1, -1, -1):
        a = middle[i]
        for k in range(size - 1, i, -1):
            a = fp_sub(a, fp_mul(lower[k][i], coef[k]))
        coef[i] = a
    return coef


def round_half_away(value):
    value = float(value)
    if math.isnan(value):
        raise ValueError("NaN has no rounding")
    if math.isinf(value):
        return int(math.copysign(1 << 30, value))
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def quantize(coef):
    """Common shift (6 to 9) and signed 8-bit coefficients."""
    shift = 6
    for candidate in (9, 8, 7, 6):
        if all(abs(float(c)) * 2.0 ** candidate < 127.5 for c in coef):
            shift = candidate
            break
    quantized = [min(127, max(-128, round_half_away(float(c) * 2.0 ** shift))) for c in coef]
    return shift, quantized


def scale_point(energy, count):
    root = fp_sqrt(fp_div(int_to_float(energy), int_to_float(count)))
    return min(255, round_half_away(fp_mul(root, EIGHT)))


# top level

class Model:
    def __init__(self):
        self.width = 3840
        self.height = 2176
        self.stride = 0x1400
        self.luma_base = [0, 0]
        self.chroma_base = [0, 0]
        self.weight = [max(0, 64 - 2 * n) for n in range(64)]
        self.noise_inv = [1024] * 48
        self.clamp_count = 0
        self.grain = Grain()
        self.picks = []
        self.weights = []

    def write(self, address, data):
        data &= MASK32
        grain = self.grain
        if address == FRAME_SIZE:
            self.width = data & 0x1FFF
            self.height = (data >> 16) & 0x1FFF
        elif address == REF_STRIDE:
            self.stride = data & 0xFFFF
        elif address in (REF0_LUMA_BASE, REF1_LUMA_BASE):
            self.luma_base[(address - REF0_LUMA_BASE) // 8] = data
        elif address in (REF0_CHROMA_BASE, REF1_CHROMA_BASE):
            self.chroma_base[(address - REF0_CHROMA_BASE) // 8] = data
        elif address == CLAMP_COUNT:
            self.clamp_count = 0
        elif WEIGHT <= address < WEIGHT + 64:
            i = (address - WEIGHT) // 4
            for k in range(4):
                self.weight[4 * i + k] = (data >> (8 * k)) & 0x7F
        elif NOISE_INV <= address < NOISE_INV + 96:
            i = (address - NOISE_INV) // 4
            self.noise_inv[2 * i] = data & 0xFFF
            self.noise_inv[2 * i + 1] = (data >> 16) & 0xFFF
        elif address == COUNT_THRESHOLD:
            grain.count_threshold = data & 0xFFFFFF
        elif address == PIVOT_MIN:
            grain.pivot_min = data
        elif address == SAT_COUNT:
            grain.sat_count = 0

    def read(self, address):
        grain = self.grain
        if address == FRAME_SIZE:
            return self.width | self.height << 16
        if address == REF_STRIDE:
            return self.stride
        if address in (REF0_LUMA_BASE, REF1_LUMA_BASE):
            return self.luma_base[(address - REF0_LUMA_BASE) // 8]
        if address in (REF0_CHROMA_BASE, REF1_CHROMA_BASE):
            return self.chroma_base[(address - REF0_CHROMA_BASE) // 8]
        if address == CLAMP_COUNT:
            return self.clamp_count
        if WEIGHT <= address < WEIGHT + 64:
            i = (address - WEIGHT) // 4
            return sum(self.weight[4 * i + k] << (8 * k) for k in range(4))
        if NOISE_INV <= address < NOISE_INV + 96:
            i = (address - NOISE_INV) // 4
            return self.noise_inv[2 * i] | self.noise_inv[2 * i + 1] << 16
        if address == COUNT_THRESHOLD:
            return grain.count_threshold
        if address == PIVOT_MIN:
            return grain.pivot_min
        if address == GRAIN_STATUS:
            return grain.status
        if address == PICK_COUNT:
            return grain.pick_count
        if address == SAT_COUNT:
            return grain.sat_count
        if address == FRAME_COUNT:
            return grain.frame_count
        for plane, base in enumerate(COEF_BASE):
            taps = PLANE_TAPS[plane]
            if base <= address < base + 4 * ((taps + 3) // 4):
                first = 4 * ((address - base) // 4)
                value = 0
                for k in range(4):
                    if first + k < taps:
                        value |= (grain.coef[COEF_OFFSET[plane] + first + k] & 0xFF) << (8 * k)
                return value
        if address == COEF_SHIFT:
            return grain.shift[0] | grain.shift[1] << 8 | grain.shift[2] << 16
        if SCALE <= address < SCALE + 48:
            first = address - SCALE
            return sum(grain.scale[first + k] << (8 * k) for k in range(4))
        return 0

    def references(self, memory):
        planes = []
        for r in range(2):
            planes.append((
                read_plane(memory, self.luma_base[r], self.stride, self.width, self.height, PLANE_Y),
                read_plane(memory, self.chroma_base[r], self.stride, self.width, self.height, PLANE_CB),
                read_plane(memory, self.chroma_base[r], self.stride, self.width, self.height, PLANE_CR)))
        return planes

    def run(self, memory, block_beats, vector_beats):
        """Denoised beats for a stream of whole frames, each starting with SOF."""
        memory = np.asarray(memory, dtype=np.uint64)
        output = []
        block_position = 0
        vector_position = 0
        while block_position < len(block_beats):
            pixels = self.width * self.height
            beats = block_beats[block_position:block_position + pixels]
            vectors = vector_beats[vector_position:vector_position + pixels // 64]
            if len(beats) < pixels or len(vectors) < pixels // 64:
                raise ValueError("stream ends inside a frame")
            if not (beats[0] >> 20) & SOF or not vectors[0] >> 32 & 1:
                raise ValueError("frame does not start with SOF")
            output.extend(self.frame(memory, beats, vectors))
            block_position += pixels
            vector_position += pixels // 64
        return output

    def frame(self, memory, beats, vector_beats):
        references = self.references(memory)
        weight_table = np.array(self.weight, dtype=np.int64)
        noise_table = np.array(self.noise_inv, dtype=np.int64)
        columns = self.width // 32
        count = columns * (self.height // 32)
        output = []
        blocks = []
        weights = []
        for index in range(count):
            block = np.array(beats[1024 * index:1024 * (index + 1)], dtype=np.int64).reshape(32, 32)
            luma = block & 0x3FF
            chroma = (block >> 10) & 0x3FF
            flags = (block >> 20) & 0xF
            vectors = []
            for beat in vector_beats[16 * index:16 * (index + 1)]:
                vector, clamped = unpack_vector(beat)
                self.clamp_count = (self.clamp_count + clamped) & MASK32
                vectors.append(vector)
            luma_out, chroma_out, block_weights = filter_block(
                references, index % columns, index // columns, luma, chroma, vectors,
                weight_table, noise_table)
            output.extend((flags << 20 | chroma_out << 10 | luma_out).ravel().tolist())
            blocks.append(Block(luma, chroma, luma_out, chroma_out))
            weights.append(block_weights)
        self.picks.append(self.grain.frame(blocks))
        self.weights.append(weights)
        return output


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().split("\n"):
        line = line.split("//")[0].strip().replace("_", "")
        if line:
            values.append(int(line, 16))
    return values


def until_terminator(values, terminator):
    return values[:values.index(terminator)] if terminator in values else values


def check_case(folder):
    """Runs the model on a case folder's inputs and compares the expected files."""
    folder = Path(folder)
    model = Model()
    for word in until_terminator(read_hex(folder / "config.hex"), (1 << 64) - 1):
        model.write(word >> 32, word & MASK32)
    memory = read_hex(folder / "mem.hex")
    blocks = until_terminator(read_hex(folder / "blk.hex"), MASK32)
    vectors = until_terminator(read_hex(folder / "mv.hex"), (1 << 33) - 1)
    expected = until_terminator(read_hex(folder / "dn.hex"), MASK32)
    output = model.run(memory, blocks, vectors)
    failures = 0
    if len(output) != len(expected):
        print(f"{folder.name}: {len(output)} denoised beats, {len(expected)} expected")
        failures += 1
    mismatches = [n for n, (a, b) in enumerate(zip(output, expected)) if a != b]
    if mismatches:
        n = mismatches[0]
        print(f"{folder.name}: {len(mismatches)} denoised beats differ, first {n}: "
              f"{output[n]:08X} expected {expected[n]:08X}")
        failures += 1
    reads = until_terminator(read_hex(folder / "grain.hex"), (1 << 64) - 1)
    for word in reads:
        address = word >> 32
        value = model.read(address)
        if value != word & MASK32:
            print(f"{folder.name}: register {address:03X} reads {value:08X}, expected {word & MASK32:08X}")
            failures += 1
    print(f"{folder.name}: {len(expected)} beats, {len(reads)} register reads, "
          f"{'match' if failures == 0 else 'MISMATCH'}")
    return failures == 0


if __name__ == "__main__":
    results = [check_case(folder) for folder in sys.argv[1:]]
    sys.exit(0 if results and all(results) else 1)
