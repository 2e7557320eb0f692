"""Writes the testbench cases into tests/cases. Run `python3 model/gen_cases.py` from the
repository root, or give another output folder as the only argument. Pictures, vectors and noise
come from fixed seeds and the script's own integer generator, so every machine writes the same
files, and the files are never edited by hand. Each case folder holds config.hex (register writes
before traffic), mem.hex (reference memory image), blk.hex, mv.hex and dn.hex (block, vector and
expected denoised beats), grain.hex (register reads expected once the last frame's results are
published) and info.txt. The expected values come from mctf_model run on exactly the files
written, and `python3 model/mctf_model.py tests/cases/*` repeats that check."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mctf_model as model

ROOT = Path(__file__).resolve().parent.parent

POISON = 0x0FFFFFFFFFFFFFFF
FIRST_BASE = 0x240
PLANE_GAP = 0x60

REGISTER_READS = (
    [model.GRAIN_STATUS, model.PICK_COUNT, model.FRAME_COUNT, model.SAT_COUNT, model.CLAMP_COUNT,
     model.COEF_SHIFT]
    + [model.COEF_Y + 4 * i for i in range(6)]
    + [model.COEF_CB + 4 * i for i in range(7)]
    + [model.COEF_CR + 4 * i for i in range(7)]
    + [model.SCALE + 4 * i for i in range(12)])


class Random:
    """splitmix64 over a counter, so the stream does not depend on the numpy version."""

    def __init__(self, seed):
        self.seed = np.uint64(seed)
        self.position = 0

    def words(self, count):
        index = np.arange(self.position, self.position + count, dtype=np.uint64)
        self.position += count
        with np.errstate(over="ignore"):
            z = self.seed * np.uint64(0xD1B54A32D192ED03) + index * np.uint64(0x9E3779B97F4A7C15)
            z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
            z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
            return z ^ (z >> np.uint64(31))

    def integers(self, low, high, shape):
        count = int(np.prod(shape))
        span = np.uint64(high - low + 1)
        return low + (self.words(count) % span).astype(np.int64).reshape(shape)

    def gaussian(self, amplitude, shape):
        # sum of four uniform draws: sigma is about 1.15 * (amplitude + 0.5)
        return sum(self.integers(-amplitude, amplitude, shape) for _ in range(4))


class Picture:
    def __init__(self, luma, cb, cr):
        self.luma = np.clip(luma, 0, 1023).astype(np.int64)
        self.cb = np.clip(cb, 0, 1023).astype(np.int64)
        self.cr = np.clip(cr, 0, 1023).astype(np.int64)


def sample_grid(width, height, shift_x, shift_y):
    """Quarter-pel positions of luma and chroma samples, displaced by a shift."""
    y = 4 * np.arange(height, dtype=np.int64)[:, None] - shift_y
    luma_u = 4 * np.arange(width, dtype=np.int64)[None, :] - shift_x
    chroma_u = 8 * np.arange(width // 2, dtype=np.int64)[None, :] - shift_x
    return luma_u, chroma_u, y


# smooth scene

def scene(u, w, width, height):
    bars = (5 * u // (4 * width)) % 2 == 1
    diagonal = 5 * (u * height + w * width) > 18 * width * height
    bump = np.maximum(0, 90 - ((u - 6 * width // 5) ** 2 + (w - 2 * height) ** 2) * 90 // (width * width))
    luma = 200 + 100 * u // (4 * width) + 90 * w // (4 * height) + 150 * diagonal + 110 * bars + bump
    cb = 470 + 120 * u // (4 * width) - 60 * w // (4 * height) - 70 * bars
    cr = 560 - 90 * u // (4 * width) + 100 * w // (4 * height) + 50 * diagonal
    return luma, cb, cr


def scene_picture(random, width, height, shift, amplitude):
    luma_u, chroma_u, w = sample_grid(width, height, *shift)
    luma = scene(luma_u, w, width, height)[0]
    _, cb, cr = scene(chroma_u, w, width, height)
    return Picture(luma + random.gaussian(amplitude, luma.shape),
                   cb + random.gaussian(amplitude, cb.shape),
                   cr + random.gaussian(amplitude, cr.shape))


# flat blocks with grain

class Style:
    def __init__(self, luma, cb, cr, ramp, amplitude, impulses=0):
        self.luma = luma
        self.cb = cb
        self.cr = cr
        self.ramp = ramp
        self.amplitude = amplitude
        self.impulses = impulses


def flat_scene(u, w, styles, plane):
    block = np.clip(u // 128, 0, len(styles) - 1)
    base = np.array([getattr(style, plane) for style in styles])[block]
    ramp = np.array([style.ramp[plane] for style in styles])[block]
    return base + ramp * w // 4


def autoregressive(random, shape, amplitude, left, up, diagonal):
    """Lag-1 grain with integer feedback in eighths."""
    excitation = random.gaussian(amplitude, shape)
    grain = np.zeros(shape, dtype=np.int64)
    for y in range(shape[0]):
        for x in range(shape[1]):
            feedback = 0
            if x:
                feedback += left * int(grain[y, x - 1])
            if y:
                feedback += up * int(grain[y - 1, x])
            if x and y:
                feedback += diagonal * int(grain[y - 1, x - 1])
            grain[y, x] = int(excitation[y, x]) + (feedback >> 3)
    return grain


def grain_picture(random, styles, height, luma_shape, chroma_shape, coupling=(3, -3), flat_cr=False):
    width = 32 * len(styles)
    luma_u, chroma_u, w = sample_grid(width, height, 0, 0)
    luma = flat_scene(luma_u, w, styles, "luma")
    cb = flat_scene(chroma_u, w, styles, "cb")
    cr = flat_scene(chroma_u, w, styles, "cr")
    for b, style in enumerate(styles):
        columns = slice(32 * b, 32 * b + 32)
        half = slice(16 * b, 16 * b + 16)
        luma_grain = autoregressive(random, (height, 32), style.amplitude, *luma_shape)
        cb_grain = autoregressive(random, (height, 16), style.amplitude, *chroma_shape)
        cb_grain += coupling[0] * luma_grain[:, 0::2] >> 3
        luma[:, columns] += luma_grain
        cb[:, half] += cb_grain
        if not flat_cr:
            cr_grain = autoregressive(random, (height, 16), style.amplitude, *chroma_shape)
            cr[:, half] += cr_grain + (coupling[1] * luma_grain[:, 0::2] >> 3)
        if style.impulses:
            rows = random.integers(0, height - 1, (style.impulses,))
            columns_hit = 32 * b + random.integers(0, 31, (style.impulses,))
            signs = 1 - 2 * random.integers(0, 1, (style.impulses,))
            luma[rows, columns_hit] += 300 * signs
    return Picture(luma, cb, cr)


def flat_reference(random, styles, height, shift, amplitude, flat_cr=False):
    width = 32 * len(styles)
    luma_u, chroma_u, w = sample_grid(width, height, *shift)
    luma = flat_scene(luma_u, w, styles, "luma")
    cb = flat_scene(chroma_u, w, styles, "cb")
    cr = flat_scene(chroma_u, w, styles, "cr")
    luma = luma + random.gaussian(amplitude, luma.shape)
    cb = cb + random.gaussian(amplitude, cb.shape)
    if not flat_cr:
        cr = cr + random.gaussian(amplitude, cr.shape)
    return Picture(luma, cb, cr)


# vectors, one row of 4 components (ref0 x, ref0 y, ref1 x, ref1 y) per 8x8

def near_vectors(random, width, height, truth, spread):
    rows, columns = height // 8, width // 8
    vectors = np.tile(np.array(truth, dtype=np.int64), (rows, columns, 1))
    return vectors + random.integers(-spread, spread, (rows, columns, 4))


def random_vectors(random, width, height, truth):
    """A third near the true shift, the rest over the clamped range and a little beyond."""
    rows, columns = height // 8, width // 8
    vectors = np.empty((rows, columns, 4), dtype=np.int64)
    vectors[..., 0::2] = random.integers(-62, 62, (rows, columns, 2))
    vectors[..., 1::2] = random.integers(-66, 66, (rows, columns, 2))
    near = near_vectors(random, width, height, truth, 1)
    chosen = random.integers(0, 2, (rows, columns)) == 0
    vectors[chosen] = near[chosen]
    return vectors


# stream beats

def block_beats(picture, first, last, random=None):
    height, width = picture.luma.shape
    x = np.arange(32)
    beats = []
    for by in range(height // 32):
        for bx in range(width // 32):
            rows = slice(32 * by, 32 * by + 32)
            luma = picture.luma[rows, 32 * bx:32 * bx + 32]
            half = (32 * bx + x) // 2
            chroma = np.where(x % 2 == 0, picture.cb[rows][:, half], picture.cr[rows][:, half])
            flags = np.zeros((32, 32), dtype=np.int64)
            flags[0, 0] |= model.SOB
            flags[[7, 15, 23, 31], 31] |= model.EOS
            if first and bx == 0 and by == 0:
                flags[0, 0] |= model.SOF
            if last and bx == width // 32 - 1 and by == height // 32 - 1:
                flags[31, 31] |= model.EOF
            if random is not None:
                flags |= random.integers(0, 255, (32, 32)) << 4
            beats.extend((flags << 20 | chroma << 10 | luma).ravel().tolist())
    return beats


def vector_beats(vectors):
    rows, columns = vectors.shape[:2]
    beats = []
    for by in range(rows // 4):
        for bx in range(columns // 4):
            for v in range(16):
                components = vectors[4 * by + v // 4, 4 * bx + v % 4]
                beat = 0
                for k in range(4):
                    beat |= (int(components[k]) & 0xFF) << (8 * k)
                beats.append(beat)
    beats[0] |= 1 << 32
    return beats


# memory image

def pack_rows(samples):
    rows, count = samples.shape
    words = -(-count // 6)
    padded = np.full((rows, 6 * words), 1023, dtype=np.uint64)
    padded[:, :count] = samples
    padded = padded.reshape(rows, words, 6)
    packed = np.zeros((rows, words), dtype=np.uint64)
    for j in range(6):
        packed |= padded[:, :, j] << np.uint64(10 * j)
    return packed


def memory_image(references, order):
    """Places the reference planes in the given order; every other word holds the poison pattern."""
    height, width = references[0].luma.shape
    words = -(-width // 6)
    stride = -(-8 * words // 32) * 32 + 32
    bases = {}
    address = FIRST_BASE
    for name in order:
        bases[name] = address
        address += height * stride + PLANE_GAP
    memory = np.full(address // 8, POISON, dtype=np.uint64)
    for r, picture in enumerate(references):
        interleaved = np.empty((height, width), dtype=np.int64)
        interleaved[:, 0::2] = picture.cb
        interleaved[:, 1::2] = picture.cr
        for kind, samples in (("luma", picture.luma), ("chroma", interleaved)):
            packed = pack_rows(samples)
            for yy in range(height):
                first = (bases[(kind, r)] + yy * stride) // 8
                memory[first:first + words] = packed[yy]
    return memory, stride, bases


# register tables

def custom_weights():
    table = []
    value = 100
    for _ in range(64):
        table.append(value)
        value = value * 15 // 16
    return table


def custom_noise():
    table = [400 + 48 * b + 96 * p for p in range(3) for b in range(16)]
    table[15] = 4095
    return table


def reset_weights():
    return [max(0, 64 - 2 * n) for n in range(64)]


def table_writes(weights, noise):
    writes = []
    for i in range(16):
        writes.append((model.WEIGHT + 4 * i, sum(weights[4 * i + k] << (8 * k) for k in range(4))))
    for i in range(24):
        writes.append((model.NOISE_INV + 4 * i, noise[2 * i] | noise[2 * i + 1] << 16))
    return writes


# cases

class Case:
    def __init__(self, name, summary, width, height, references, frames, order, threshold=None,
                 pivot_min=None, tables=True, reserved=None, pivot_probe=None, paced=True):
        self.name = name
        self.summary = summary
        self.width = width
        self.height = height
        self.references = references
        self.frames = frames
        self.order = order
        self.threshold = threshold
        self.pivot_min = pivot_min
        self.tables = tables
        self.reserved = reserved
        self.pivot_probe = pivot_probe
        self.paced = paced
        self.expected_picks = None
        self.expected_pivot_min = None


PLANE_ORDER = [("luma", 0), ("chroma", 0), ("luma", 1), ("chroma", 1)]


def workload_case():
    width, height = 320, 32
    random = Random(11)
    truth = ((6, -3), (-9, 5))
    references = [scene_picture(random, width, height, shift, 3) for shift in truth]
    source = scene_picture(random, width, height, (0, 0), 4)
    vectors = random_vectors(random, width, height, (6, -3, -9, 5))

    # opposite extremes in every pair of neighbouring blocks
    for bx in range(width // 32):
        for row in (0, 3):
            vectors[row, 4 * bx, 0::2] = (-55, -80)
            vectors[row, 4 * bx + 3, 0::2] = (55, 80)
    vectors[1, 1, 2:4] = (-128, 127)
    vectors[1, 6, 0:2] = (127, -128)

    return Case("workload", [
        "Sustained workload of one block row (10 blocks) sent back to back, with vectors",
        "drawn over the whole clamped range and a third of them near the true shift.",
        "In every block the left 8x8s of the first and last strip carry -55 and the right",
        "ones +55 (quarter-pel, ref1 given beyond the clamp), so each pair of neighbouring",
        "blocks has opposite extreme vectors. Raw vectors of -128 and 127 also occur.",
    ], width, height, references, [(source, vectors)], PLANE_ORDER)


def edges_case():
    width, height = 64, 64
    random = Random(23)
    truth = ((-5, 7), (10, -2))
    references = [scene_picture(random, width, height, shift, 3) for shift in truth]
    source = scene_picture(random, width, height, (0, 0), 4)
    vectors = random_vectors(random, width, height, (-5, 7, 10, -2))
    vectors = np.clip(vectors, [-55, -59, -55, -59], [55, 59, 55, 59])

    # out of the picture at every edge, ref1 given beyond the clamp
    vectors[:, 0, 0::2] = (-55, -100)
    vectors[:, -1, 0::2] = (55, 100)
    vectors[0, :, 1::2] = (-59, -128)
    vectors[-1, :, 1::2] = (59, 127)

    return Case("edges", [
        "Two block rows of two blocks. Every 8x8 on a picture edge carries a vector at the",
        "clamp that points out of the picture (ref0 at the clamp, ref1 beyond it), so the",
        "reference reads rely on edge repeat at all four edges and corners. The other",
        "vectors stay inside the clamp. Reserved input flags [11:4] are random and must",
        "come out as 0. REF1 planes lie below REF0 planes in memory.",
    ], width, height, references, [(source, vectors)],
        [("luma", 1), ("chroma", 1), ("luma", 0), ("chroma", 0)], reserved=Random(29))


LUMA_GRAIN = (3, 2, -1)
CHROMA_GRAIN = (2, 3, 0)


def grain_case():
    random = Random(37)
    styles = [Style(270, 470, 600, {"luma": 3, "cb": 2, "cr": -2}, 5),
              Style(290, 480, 590, {"luma": 3, "cb": 2, "cr": -2}, 8, impulses=8),
              Style(300, 490, 580, {"luma": 3, "cb": 2, "cr": -2}, 3)]
    truth = ((5, -2), (-6, 3))
    references = [flat_reference(random, styles, 32, shift, 2) for shift in truth]
    source = grain_picture(random, styles, 32, LUMA_GRAIN, CHROMA_GRAIN)
    vectors = near_vectors(random, 96, 32, (5, -2, -6, 3), 2)
    case = Case("grain", [
        "Three flat blocks with lag-1 grain and a vertical ramp, block 1 the noisiest (with",
        "impulses that saturate residuals) and block 2 the flattest, so the picks are block 0",
        "at its end and block 2, which replaces block 1 as HELD. COUNT_THRESHOLD = 320 keeps",
        "the bins hit by fewer than five 8x8 regions. PIVOT_MIN lies one unit in the last",
        "place below the weakest pivot, so a pivot computed one unit low fails its plane.",
    ], 96, 32, references, [(source, vectors)], PLANE_ORDER, threshold=320, pivot_probe="below")
    case.expected_picks = [[0, 2]]
    return case


def onebin_case():
    random = Random(41)
    styles = [Style(544, 544, 480, {"luma": 0, "cb": 0, "cr": 0}, 5),
              Style(544, 544, 480, {"luma": 0, "cb": 0, "cr": 0}, 3),
              Style(544, 544, 480, {"luma": 0, "cb": 0, "cr": 0}, 7)]
    truth = ((-3, 1), (7, -4))
    references = [flat_reference(random, styles, 32, shift, 2) for shift in truth]
    source = grain_picture(random, styles, 32, LUMA_GRAIN, CHROMA_GRAIN, coupling=(20, -20))
    vectors = near_vectors(random, 96, 32, (-3, 1, 7, -4), 2)
    case = Case("onebin", [
        "Three flat blocks whose 8x8 regions all fall in one intensity bin per plane (luma",
        "bin 8, Cb bin 8, Cr bin 7), block 1 the flattest, so the picks are blocks 0 and 1",
        "and block 2 does not replace block 1. The 16 luma regions of each pick update one",
        "histogram bin in a row, and the first Cb region follows in the Cb bin of the same",
        "index, which must not merge with them. The other 45 bins stay below the threshold",
        "and keep their reset value. Cb and Cr grain carry 2.5 times the co-located luma",
        "grain, so their luma term quantizes with shift 6 and clamps to 127 and -128. Weight",
        "and noise tables are left at their reset values. PIVOT_MIN lies one unit in the last",
        "place below the weakest pivot.",
    ], 96, 32, references, [(source, vectors)], PLANE_ORDER, tables=False, pivot_probe="below")
    case.expected_picks = [[0, 1]]
    return case


def keep_case():
    random = Random(53)
    ramp = {"luma": 3, "cb": 1, "cr": 0}
    first = [Style(260, 470, 560, ramp, 5),
             Style(330, 500, 560, ramp, 7),
             Style(400, 530, 560, ramp, 3)]
    second = [Style(16, 470, 560, {"luma": 0, "cb": 1, "cr": 0}, 1),
              Style(330, 500, 560, ramp, 3),
              Style(400, 530, 560, ramp, 6)]
    truth = ((2, 6), (-7, -1))
    references = [flat_reference(random, first, 32, shift, 2, flat_cr=True) for shift in truth]
    frame_one = grain_picture(random, first, 32, LUMA_GRAIN, CHROMA_GRAIN)
    frame_two = grain_picture(random, second, 32, (6, 0, 0), (0, 4, 0), flat_cr=True)
    vectors_one = near_vectors(random, 96, 32, (2, 6, -7, -1), 2)
    vectors_two = near_vectors(random, 96, 32, (2, 6, -7, -1), 2)
    case = Case("keep", [
        "Two frames of three flat blocks on the same references. Frame 1 picks blocks 0 and 2",
        "and publishes all three planes. In frame 2 the Cr source equals the flat Cr",
        "references, so its residual is zero and the Cr pivot fails: the Cr coefficients and",
        "shift of frame 1 stay, while Y and Cb take new values. The luma of frame 2 block 0",
        "lies in bin 0, about 240 below its references, and NOISE_INV gives that bin full",
        "weights, so all 1024 of its luma residuals saturate at -128. Its 16 luma regions",
        "merge into one update of 2^24 (bit 24 set) and count 1024, so scale point Y0 is",
        "255. Frame 2 picks blocks 0 and 1, so the luma bin that only frame 1 reached (bin 7)",
        "keeps its scale point. PIVOT_MIN lies one unit in the last place below the weakest",
        "pivot of both frames.",
    ], 96, 32, references, [(frame_one, vectors_one), (frame_two, vectors_two)], PLANE_ORDER,
        pivot_probe="below")
    noise = custom_noise()
    noise[0] = 0
    case.tables = (custom_weights(), noise)
    case.expected_picks = [[0, 2], [0, 1]]
    return case


def restart_case():
    width, height = 64, 32
    random = Random(67)
    truth = ((4, -6), (-7, 3))
    references = [scene_picture(random, width, height, shift, 3) for shift in truth]
    frames = []
    for _ in range(4):
        source = scene_picture(random, width, height, (0, 0), 4)
        frames.append((source, random_vectors(random, width, height, (4, -6, -7, 3))))
    return Case("restart", [
        "Four frames of two blocks (A, B, C and D) on the same references, each with its",
        "own source noise and its own vectors, drawn over the whole clamped range with a",
        "third near the true shift, so a frame filtered with another frame's vectors",
        "differs in many beats. Weight and noise tables stay at their reset values, so",
        "FRAME_SIZE, REF_STRIDE and the four bases are the whole configuration and",
        "software can restore it after a core reset.",
    ], width, height, references, frames, PLANE_ORDER, tables=False, paced=False)


def strips_case(name, seed, width, height, truth):
    random = Random(seed)
    shifts = (truth[0:2], truth[2:4])
    references = [scene_picture(random, width, height, shift, 3) for shift in shifts]
    source = scene_picture(random, width, height, (0, 0), 4)
    vectors = random_vectors(random, width, height, truth)
    blocks = (width // 32) * (height // 32)
    rows = "one block row" if height == 32 else f"{height // 32} block rows"
    return Case(name, [
        f"One frame of {blocks} blocks in {rows}, with vectors drawn over the whole",
        "clamped range and a third near the true shift. The testbench sends it several",
        "times with gaps in the block source and different read latencies, and times",
        "every strip.",
    ], width, height, references, [(source, vectors)], PLANE_ORDER)


def strips_wide_case():
    return strips_case("strips_wide", 71, 192, 32, (3, 5, -8, -2))


def strips_tall_case():
    return strips_case("strips_tall", 73, 96, 64, (-6, 2, 5, 7))


def limit_residuals():
    """Luma and Cb residuals of the first pick, as {(x, y): value}, built so that one pivot of
    each plane lands on 2^14 - 2^-10 only when the solver rounds exactly.

    Luma, taps 0 to 2 over rows 0 to 28: A00 = 40961, A10 = A20 = 0, A11 = 5 * 2^13, A21 = 5 and
    A22 = 2^14, so l21 = 2^-13, w21 = 5 and d2 = 2^14 - 5 * 2^-13. The operands of that
    subtraction are 25 binades apart and the smaller is 1.25 * 2^-11, so the result rounds down
    to 2^14 - 2^-10 only when the adder keeps the sticky bit of the bits it shifts out.

    Cb, taps 0 and 1 over rows 0 to 28: A00 = 2^15, A10 = 16389 and A11 = 24581, so l10 = 16389 *
    2^-15, w10 = 16389 and d1 = A11 - 16389^2 * 2^-15. The exact product lies 0.53 units in the
    last place above 8197, with its 48-bit mantissa product zero in bits 8 to 15, so it rounds
    up to 8197 + 2^-10 and d1 = 2^14 - 2^-10 only when the multiplier's sticky bit covers every
    byte of its partial sums.

    The spikes in the columns and rows that these taps do not reach lift every other pivot of
    both planes far above 2^14."""
    luma = {(0, 8): 1,
            (1, 2): -128, (1, 8): -5, (1, 12): 1, (1, 16): 90, (1, 20): 8, (1, 24): 1, (1, 26): 1,
            (2, 12): 5, (10, 4): 127, (14, 18): 15, (20, 22): 2, (7, 27): 1,
            (28, 10): -128, (29, 6): -128, (30, 14): -128, (31, 20): -128,
            (12, 29): -128, (18, 29): -128, (6, 30): -128, (24, 31): -128}
    cb = {(0, 2): 90, (1, 2): 90, (2, 2): 90,
          (0, 6): 6, (1, 6): 6, (2, 6): 6, (3, 6): 6, (4, 6): 6,
          (0, 10): 3, (1, 10): 3, (2, 10): 3, (3, 10): 3, (4, 10): 3, (5, 10): 3,
          (0, 14): 5, (0, 18): 4, (0, 22): 1, (5, 16): 64, (8, 24): 64,
          (11, 4): -128, (11, 20): -128, (13, 12): -128, (15, 26): -128,
          (9, 29): -128, (2, 29): -128, (4, 30): -128, (6, 31): -128}
    return luma, cb


def limit_case():
    random = Random(61)
    width, height = 96, 32
    luma = np.full((height, width), 512, dtype=np.int64)
    cb = np.full((height, width // 2), 480, dtype=np.int64)
    cr = np.full((height, width // 2), 560, dtype=np.int64)
    luma[:, 32:64] += random.integers(-60, 60, (height, 32))

    # designed residuals in block 0, random ones in block 1, none in block 2 but for Cr
    luma_residual = np.zeros_like(luma)
    cb_residual = np.zeros_like(cb)
    luma_design, cb_design = limit_residuals()
    for (x, y), value in luma_design.items():
        luma_residual[y, x] = value
    for (x, y), value in cb_design.items():
        cb_residual[y, x] = value
    luma_residual[:, 32:64] = random.integers(-30, 30, (height, 32))
    cb_residual[:, 16:32] = random.integers(-40, 40, (height, 16))
    cr_residual = random.integers(-40, 40, cr.shape)

    # with both weights 64 the output is (s + p0 + p1) / 3 exactly, so p0 = s - 2r, p1 = s - r
    source = Picture(luma, cb, cr)
    references = [Picture(luma - 2 * luma_residual, cb - 2 * cb_residual, cr - 2 * cr_residual),
                  Picture(luma - luma_residual, cb - cb_residual, cr - cr_residual)]
    vectors = np.zeros((height // 8, width // 8, 4), dtype=np.int64)
    case = Case("limit", [
        "Three blocks filtered with both weights at 64 (NOISE_INV all 0, WEIGHT at reset) and",
        "zero vectors, so every residual is set exactly by the references. Block 0 carries",
        "sparse luma and Cb residuals built so that pivot 2 of Y and pivot 1 of Cb round to",
        "2^14 - 2^-10 (0x467FFFFF), one from a subtraction and one from a product that each",
        "need the sticky bit to round right. PIVOT_MIN equals that value, so both planes fail",
        "the pivot test and keep their previous coefficients, while a pivot rounded to 2^14",
        "would pass. Cr residuals are random and Cr publishes. Block 1 has a noisy source and",
        "random residuals, block 2 a flat source and residuals in Cr only, so the picks are",
        "blocks 0 and 2. The testbench sends blocks 0 and 1 of the next frame before this frame",
        "is published, while the lanes still work on block 0.",
    ], width, height, references, [(source, vectors)], PLANE_ORDER,
        tables=(reset_weights(), [0] * 48), pivot_probe="at")
    case.expected_picks = [[0, 2]]
    case.expected_pivot_min = 0x467FFFFF
    return case


# pivot limit

class RecordingGrain(model.Grain):
    def __init__(self):
        super().__init__()
        self.equations = []

    def publish(self, picks):
        self.equations.append([self.normal_equations(plane) for plane in range(3)])
        super().publish(picks)


def pivot_limit(equations):
    """Largest PIVOT_MIN (as fp32 bits) at which every plane with a positive pivot still passes.
    Positive fp32 values order like their bit patterns, so the search runs on the bits."""
    passing = [equation for frame in equations for equation in frame if model.solve(*equation, 0) is not None]
    low, high = 0, 0x7F800000
    while high - low > 1:
        middle = (low + high) // 2
        if all(model.solve(*equation, middle) is not None for equation in passing):
            low = middle
        else:
            high = middle
    return low


# writing

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}X}\n" for value in values)


def run_model(writes, memory, blocks, vectors):
    instance = model.Model()
    instance.grain = RecordingGrain()
    for address, data in writes:
        instance.write(address, data)
    output = instance.run(memory, blocks, vectors)
    return instance, output


def build(case):
    memory, stride, bases = memory_image(case.references, case.order)
    writes = [(model.FRAME_SIZE, case.width | case.height << 16),
              (model.REF_STRIDE, stride),
              (model.REF0_LUMA_BASE, bases[("luma", 0)]),
              (model.REF0_CHROMA_BASE, bases[("chroma", 0)]),
              (model.REF1_LUMA_BASE, bases[("luma", 1)]),
              (model.REF1_CHROMA_BASE, bases[("chroma", 1)])]
    if case.tables is True:
        writes += table_writes(custom_weights(), custom_noise())
    elif case.tables:
        writes += table_writes(*case.tables)
    if case.threshold is not None:
        writes.append((model.COUNT_THRESHOLD, case.threshold))
    if case.pivot_min is not None:
        writes.append((model.PIVOT_MIN, case.pivot_min))

    blocks = []
    vectors = []
    for picture, frame_vectors in case.frames:
        blocks += block_beats(picture, True, True, case.reserved)
        vectors += vector_beats(frame_vectors)

    if (case.width // 32) * (case.height // 32) > model.MAX_FRAME_BLOCKS:
        raise ValueError(f"{case.name}: too many blocks a frame for the modelled pick rule")
    if (1 << 33) - 1 in vectors or 0xFFFFFFFF in blocks:
        raise ValueError(f"{case.name}: a beat equals the terminator")

    instance, output = run_model(writes, memory, blocks, vectors)
    if case.pivot_probe is not None:
        # the weakest pivot sits one unit in the last place above PIVOT_MIN, or exactly on it
        limit = pivot_limit(instance.grain.equations)
        limit = limit if case.pivot_probe == "below" else limit + 1
        if case.expected_pivot_min is not None and limit != case.expected_pivot_min:
            raise ValueError(f"{case.name}: PIVOT_MIN 0x{limit:08X}, intended 0x{case.expected_pivot_min:08X}")
        writes.append((model.PIVOT_MIN, limit))
        instance, output = run_model(writes, memory, blocks, vectors)
    reads = [(address, instance.read(address)) for address in REGISTER_READS]

    if case.expected_picks is not None and instance.picks != case.expected_picks:
        raise ValueError(f"{case.name}: picks {instance.picks}, intended {case.expected_picks}")
    return memory, stride, bases, writes, blocks, vectors, output, reads, instance


def describe(case, stride, bases, blocks, vectors, instance, reads, sizes):
    grain = instance.grain
    frames = len(case.frames)
    lines = [case.name, "",
             "This folder is generated by model/gen_cases.py from fixed seeds and is not edited",
             "by hand. To regenerate it, run python3 model/gen_cases.py from the repository root.",
             f"python3 model/mctf_model.py tests/cases/{case.name} checks the files against the model.",
             ""]
    lines += case.summary
    lines += ["",
              f"Frame {case.width} x {case.height} pixels, {(case.width // 32) * (case.height // 32)} blocks, "
              f"{frames} frame{'s' if frames > 1 else ''}.",
              f"Beats: {len(blocks)} block, {len(vectors)} vector, {len(blocks)} denoised "
              "(each stream file ends with an all-ones line).",
              f"REF_STRIDE 0x{stride:X}; REF0 luma 0x{bases[('luma', 0)]:X}, chroma 0x{bases[('chroma', 0)]:X}; "
              f"REF1 luma 0x{bases[('luma', 1)]:X}, chroma 0x{bases[('chroma', 1)]:X}.",
              "Memory words outside the planes, and unused slots of a row's last word, hold",
              f"0x{POISON:016X}.",
              ""]
    if frames > 1 and not case.paced:
        lines += ["The testbench sends the frames back to back and checks only the denoised",
                  "stream. grain.hex assumes that each frame is published before the next ends.", ""]
    elif frames > 1:
        lines += ["The testbench must hold back the first block beat of every later frame until the",
                  "previous frame's results are published (IRQ_STATUS.FRAME_DONE), because the",
                  "model's pick rule assumes it.", ""]
    lines += ["Read grain.hex after the last frame's results are published."]
    for n, picks in enumerate(instance.picks):
        counts = grain.published_count[n]
        hit = [f"{'Y Cb Cr'.split()[i // 16]}{i % 16}:{counts[i]}" for i in range(48) if counts[i]]
        lines.append(f"Frame {n + 1}: picks blocks {picks}; histogram counts {' '.join(hit)}.")
    values = dict(reads)
    lines += [f"Expected GRAIN_STATUS 0x{values[model.GRAIN_STATUS]:03X}, PICK_COUNT {values[model.PICK_COUNT]}, "
              f"FRAME_COUNT {values[model.FRAME_COUNT]}, SAT_COUNT {values[model.SAT_COUNT]}, "
              f"CLAMP_COUNT {values[model.CLAMP_COUNT]}, COEF_SHIFT 0x{values[model.COEF_SHIFT]:05X}.",
              f"COUNT_THRESHOLD {grain.count_threshold}, PIVOT_MIN 0x{grain.pivot_min:08X}.",
              ""]
    for r in range(2):
        samples = np.concatenate([np.concatenate((luma[r].ravel(), chroma[r].ravel()))
                                  for frame in instance.weights for luma, chroma in frame])
        lines.append(f"Reference {r} weights: {np.count_nonzero(samples) * 100 // samples.size}% of "
                     f"samples nonzero, mean {samples.mean():.1f}, {np.count_nonzero(samples == 64)} at 64.")
    lines += ["", "Files: " + ", ".join(f"{name} {size} bytes" for name, size in sizes)]
    return "\n".join(lines) + "\n"


def write_case(case, output_folder):
    memory, stride, bases, writes, blocks, vectors, output, reads, instance = build(case)
    folder = output_folder / case.name
    folder.mkdir(parents=True, exist_ok=True)
    contents = {
        "config.hex": hex_lines([address << 32 | data for address, data in writes] + [(1 << 64) - 1], 16),
        "mem.hex": hex_lines(memory.tolist(), 16),
        "blk.hex": hex_lines(blocks + [0xFFFFFFFF], 8),
        "mv.hex": hex_lines(vectors + [(1 << 33) - 1], 9),
        "dn.hex": hex_lines(output + [0xFFFFFFFF], 8),
        "grain.hex": hex_lines([address << 32 | data for address, data in reads] + [(1 << 64) - 1], 16),
    }
    sizes = [(name, len(text)) for name, text in contents.items()]
    contents["info.txt"] = describe(case, stride, bases, blocks, vectors, instance, reads, sizes)
    for name, text in contents.items():
        (folder / name).write_text(text)
    return sum(len(text) for text in contents.values())


CASES = (workload_case, edges_case, grain_case, onebin_case, keep_case, limit_case, restart_case,
         strips_wide_case, strips_tall_case)


def main():
    output_folder = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "tests" / "cases"
    total = 0
    for make in CASES:
        case = make()
        size = write_case(case, output_folder)
        total += size
        print(f"{case.name}: {size} bytes")
    print(f"total {total} bytes")
    if total >= 2_000_000:
        raise SystemExit("cases exceed 2 MB")


if __name__ == "__main__":
    main()
