# ============================================================================
# rfi_model.py  bit-exact reference model of oneida_rfi
# ============================================================================

import cmath
import math
import random
from dataclasses import dataclass, field
from functools import lru_cache

# ----------------------------------------------------------------------------
# Sizes and register defaults
# ----------------------------------------------------------------------------

POINTS = 256
HOP    = 128
STAGES = 8

CTRL_RESET     = 0x00000000
THRESH_K_RESET = 0x00081030
WEIGHTS_RESET  = 0x00004040
TILE_LEN_RESET = 4

STATUS_LENGTH   = 1 << 0
STATUS_TILE_LEN = 1 << 1
STATUS_MASKED   = 1 << 2

# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def rne(x, n):
    return (x + (1 << (n - 1)) - 1 + ((x >> n) & 1)) >> n


def sat16(x):
    return max(-32768, min(32767, x))


def sat15(x):
    return max(-16384, min(16383, x))


def round_away(x):
    magnitude = int(math.floor(abs(x) + 0.5))
    return magnitude if x >= 0 else -magnitude


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def bitrev8(i):
    return int(f"{i:08b}"[::-1], 2)


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

SQRT_HANN = [round_away(32768 * math.sin(math.pi * n / POINTS)) for n in range(POINTS)]


def window(frame, frames):
    coefficients = list(SQRT_HANN)
    if frame == 0:
        coefficients[:HOP] = [32768] * HOP
    if frame == frames - 1:
        coefficients[HOP:] = [32768] * HOP
    return coefficients


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

R2 = (0, 2, 1, 3)


@lru_cache(maxsize=None)
def twiddle(exponent, size):
    angle = 2 * math.pi * exponent / size
    return round_away(16384 * math.cos(angle)), round_away(-16384 * math.sin(angle))


def multiply(point, weight):
    a, b = point
    wr, wi = weight
    return sat16(rnd(a * wr - b * wi, 14)), sat16(rnd(a * wi + b * wr, 14))


def minus_j(point):
    a, b = point
    return b, sat16(-a)


def conjugate(point):
    return point[0], sat16(-point[1])


def rotate(stream, stage):
    m, odd = divmod(stage, 2)
    if odd:
        return [minus_j(p) if (i >> 2 * m) & 3 == 3 else p for i, p in enumerate(stream)]
    if m == 0:
        return list(stream)
    size = 4 ** (m + 1)
    low = 4 ** m - 1
    rotated = []
    for i, p in enumerate(stream):
        exponent = R2[(i >> 2 * m) & 3] * (i & low)
        rotated.append(multiply(p, twiddle(exponent, size)))
    return rotated


def butterfly(a, b, inverse):
    total = (a[0] + b[0], a[1] + b[1])
    difference = (a[0] - b[0], a[1] - b[1])
    if inverse:
        return (sat16(total[0]), sat16(total[1])), (sat16(difference[0]), sat16(difference[1]))
    return (rne(total[0], 1), rne(total[1], 1)), (rne(difference[0], 1), rne(difference[1], 1))


def butterflies(stream, stage, inverse):
    span = 1 << stage
    result = list(stream)
    for i in range(POINTS):
        if i & span:
            continue
        result[i], result[i + span] = butterfly(stream[i], stream[i + span], inverse)
    return result


def fft(points, inverse):
    """256-point engine transform, natural order in and out.

    Forward: points are windowed samples, the result is the bins scaled by
    1/256. Inverse: points are bins, the result is unscaled and saturated.
    """
    stream = [tuple(points[bitrev8(i)]) for i in range(POINTS)]
    if inverse:
        stream = [conjugate(p) for p in stream]

    for stage in range(STAGES):
        stream = rotate(stream, stage)
        stream = butterflies(stream, stage, inverse)

    if inverse:
        stream = [conjugate(p) for p in stream]
    return stream


# ----------------------------------------------------------------------------
# Tile word, power code and statistics
# ----------------------------------------------------------------------------


def tile_value(bin_value):
    return sat15(rne(bin_value[0], 1)), sat15(rne(bin_value[1], 1))


def power_code(value):
    i, q = value
    power = i * i + q * q
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    mantissa = ((power << 11) >> exponent) & 2047
    return (exponent + 1) * 2048 + mantissa


WARM_UP_LINES = 16
SPREAD_START  = 4096


def step_toward(value, target, step):
    if target > value:
        return min(value + step, 65535)
    if target < value:
        return max(value - step, 0)
    return value


def median_step(descriptor):
    # 8192 at line 1, halved at lines 2, 4 and 8
    if descriptor.line_index < WARM_UP_LINES:
        return 8192 >> (descriptor.line_index.bit_length() - 1)
    return descriptor.step_m


def update_statistics(median, spread, code, descriptor):
    if descriptor.line_index == 0:
        return code, SPREAD_START
    new_median = step_toward(median, code, median_step(descriptor))
    new_spread = step_toward(spread, abs(code - median), descriptor.step_s)
    return new_median, new_spread


def is_masked(median, spread, code, descriptor):
    if not descriptor.enable or descriptor.line_index < WARM_UP_LINES:
        return False
    return code > median + ((descriptor.k * spread) >> 4)


# ----------------------------------------------------------------------------
# Refill
# ----------------------------------------------------------------------------


def refill_cell(own, prev, next_, descriptor):
    """Returns the inverse input of one cell and how it was formed."""
    if not own.mask:
        return own.value, "own"
    if prev is None or next_ is None or prev.mask or next_.mask:
        return (0, 0), "zero"
    result = tuple(
        sat16(rnd(descriptor.w_prev * p + descriptor.w_next * n, 7))
        for p, n in zip(prev.value, next_.value)
    )
    return result, "refill"


# ----------------------------------------------------------------------------
# Overlap-add
# ----------------------------------------------------------------------------


def weight_frame(inverse_output, coefficients):
    return [
        (sat16(rnd(v[0] * w, 13)), sat16(rnd(v[1] * w, 13)))
        for v, w in zip(inverse_output, coefficients)
    ]


def overlap_add(weighted_frames):
    frames = len(weighted_frames)
    samples = list(weighted_frames[0][:HOP])
    for j in range(1, frames):
        for n in range(HOP):
            a = weighted_frames[j][n]
            b = weighted_frames[j - 1][n + HOP]
            samples.append((sat16(a[0] + b[0]), sat16(a[1] + b[1])))
    samples.extend(weighted_frames[frames - 1][HOP:])
    return samples


# ----------------------------------------------------------------------------
# Registers and line descriptors
# ----------------------------------------------------------------------------


@dataclass
class Descriptor:
    frames: int
    enable: bool
    epoch_start: bool
    line_index: int
    k: int
    step_m: int
    step_s: int
    w_prev: int
    w_next: int
    tile_first: bool
    tile_last: bool


@dataclass
class Cell:
    value: tuple
    mask: bool = False


@dataclass
class Line:
    descriptor: Descriptor
    malformed: bool
    samples: list
    cells: list = field(default_factory=list)
    output: list = field(default_factory=list)


class Registers:
    def __init__(self):
        self.ctrl = CTRL_RESET
        self.thresh_k = THRESH_K_RESET
        self.weights = WEIGHTS_RESET
        self.tile_len = TILE_LEN_RESET
        self.status = 0

    def write_line(self, config):
        ctrl, thresh_k, weights, tile_len = config
        self.ctrl = ctrl
        self.thresh_k = thresh_k
        self.weights = weights
        if tile_len in (3, 4):
            self.tile_len = tile_len
        else:
            self.status |= STATUS_TILE_LEN


def make_descriptor(registers, previous, tile_last):
    tile_first = previous is None or previous.tile_last
    frames = registers.tile_len if tile_first else previous.frames
    epoch_start = tile_first or bool(registers.ctrl & 2)
    line_index = 0 if epoch_start else min(previous.line_index + 1, WARM_UP_LINES)
    return Descriptor(
        frames=frames,
        enable=bool(registers.ctrl & 1),
        epoch_start=epoch_start,
        line_index=line_index,
        k=registers.thresh_k & 0xFF,
        step_m=(registers.thresh_k >> 8) & 0xFF,
        step_s=(registers.thresh_k >> 16) & 0xFF,
        w_prev=registers.weights & 0xFF,
        w_next=(registers.weights >> 8) & 0xFF,
        tile_first=tile_first,
        tile_last=tile_last,
    )


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------


def unpack_sample(word):
    return signed16(word >> 16), signed16(word)


def pack_sample(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def split_lines(stimulus):
    """Cuts the input stream at in_line. A word is (tile, line, data)."""
    lines = []
    current = []
    for word in stimulus:
        current.append(word)
        if word[1]:
            lines.append(current)
            current = []
    if current:
        raise ValueError("input stream ends inside a line")
    return lines


def frame_line(sent, descriptor):
    length = HOP * (descriptor.frames + 1)
    samples = [unpack_sample(word[2]) for word in sent[:length]]
    samples.extend([(0, 0)] * (length - len(samples)))
    return Line(descriptor, len(sent) != length, samples)


# ----------------------------------------------------------------------------
# Line processing
# ----------------------------------------------------------------------------


def analyse(line):
    """Forward transforms of every frame, as tile values per bin."""
    frames = line.descriptor.frames
    for j in range(frames):
        coefficients = window(j, frames)
        segment = line.samples[HOP * j:HOP * j + POINTS]
        points = [
            (rnd(x[0] * w, 16), rnd(x[1] * w, 16)) for x, w in zip(segment, coefficients)
        ]
        line.cells.append([Cell(tile_value(b)) for b in fft(points, False)])


def detect(lines):
    """Statistics and mask, in line order, per frame position and bin."""
    statistics = [[(0, 0)] * POINTS for _ in range(4)]
    for line in lines:
        descriptor = line.descriptor
        for j, frame in enumerate(line.cells):
            memory = statistics[j]
            for b, cell in enumerate(frame):
                median, spread = memory[b]
                code = power_code(cell.value)
                cell.mask = is_masked(median, spread, code, descriptor)
                memory[b] = update_statistics(median, spread, code, descriptor)


def resynthesize(lines, n, counts):
    line = lines[n]
    descriptor = line.descriptor
    prev_line = None if descriptor.tile_first else lines[n - 1]
    next_line = None if descriptor.tile_last else lines[n + 1]
    weighted = []
    for j in range(descriptor.frames):
        bins = []
        for b in range(POINTS):
            prev = prev_line.cells[j][b] if prev_line else None
            next_ = next_line.cells[j][b] if next_line else None
            value, kind = refill_cell(line.cells[j][b], prev, next_, descriptor)
            counts[kind] += 1
            bins.append(value)
        weighted.append(weight_frame(fft(bins, True), window(j, descriptor.frames)))
    line.output = overlap_add(weighted)


# ----------------------------------------------------------------------------
# Whole case
# ----------------------------------------------------------------------------


@dataclass
class Result:
    lines: list
    output: list
    status: int
    counts: dict
    max_error: int


def frame_stream(stimulus, configs):
    sent_lines = split_lines(stimulus)
    if len(configs) != len(sent_lines):
        raise ValueError("one configuration per input line is needed")
    registers = Registers()
    lines = []
    previous = None
    for sent, config in zip(sent_lines, configs):
        registers.write_line(config)
        previous = make_descriptor(registers, previous, bool(sent[-1][0]))
        lines.append(frame_line(sent, previous))
    return lines, registers.status


def output_words(line):
    words = []
    last = len(line.output) - 1
    for i, sample in enumerate(line.output):
        end = i == last
        tile = end and line.descriptor.tile_last
        words.append((int(tile), int(end), pack_sample(sample)))
    return words


def reconstruction_error(line):
    return max(
        max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(line.output, line.samples)
    )


def run(stimulus, configs):
    """Models one case from reset. Lines still waiting for a neighbour give no output."""
    lines, status = frame_stream(stimulus, configs)
    for line in lines:
        analyse(line)
    detect(lines)

    counts = {"own": 0, "zero": 0, "refill": 0}
    output = []
    max_error = 0
    for n, line in enumerate(lines):
        if not line.descriptor.tile_last and n + 1 == len(lines):
            break
        resynthesize(lines, n, counts)
        output.extend(output_words(line))
        if not line.malformed and not any(cell.mask for frame in line.cells for cell in frame):
            max_error = max(max_error, reconstruction_error(line))

    if any(line.malformed for line in lines):
        status |= STATUS_LENGTH
    if any(cell.mask for line in lines for frame in line.cells for cell in frame):
        status |= STATUS_MASKED
    return Result(lines, output, status, counts, max_error)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


def reference_dft(points, inverse):
    sign = 1 if inverse else -1
    result = []
    for k in range(POINTS):
        total = 0j
        for n, p in enumerate(points):
            total += complex(*p) * cmath.exp(sign * 2j * math.pi * n * k / POINTS)
        result.append(total)
    return result


def largest_difference(fixed, floating):
    return max(max(abs(f[0] - z.real), abs(f[1] - z.imag)) for f, z in zip(fixed, floating))


def check_rounding_margins():
    values = [32768 * math.sin(math.pi * n / POINTS) for n in range(POINTS)]
    values += [16384 * math.cos(2 * math.pi * e / POINTS) for e in range(POINTS)]
    margin = min(abs(abs(v) - math.floor(abs(v)) - 0.5) for v in values)
    assert margin > 1e-6, "a window or twiddle value lies too close to a half"


def self_test(trials=20, seed=1):
    check_rounding_margins()
    generator = random.Random(seed)
    worst_forward = 0.0
    worst_inverse = 0.0
    for trial in range(trials):
        amplitude = 32767 if trial % 4 == 0 else 4000
        points = [
            (generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
            for _ in range(POINTS)
        ]
        expected = [z / POINTS for z in reference_dft(points, False)]
        worst_forward = max(worst_forward, largest_difference(fft(points, False), expected))

        bins = [(generator.randint(-600, 600), generator.randint(-600, 600)) for _ in range(POINTS)]
        expected = reference_dft(bins, True)
        worst_inverse = max(worst_inverse, largest_difference(fft(bins, True), expected))

    tone = [
        (round(20000 * math.cos(2 * math.pi * 37 * n / POINTS)),
         round(20000 * math.sin(2 * math.pi * 37 * n / POINTS)))
        for n in range(POINTS)
    ]
    peak = fft(tone, False)[37]
    assert abs(peak[0] - 20000) <= 8 and abs(peak[1]) <= 8, f"tone lands at {peak}"

    print(f"forward: largest error {worst_forward:.2f} LSB against DFT/256")
    print(f"inverse: largest error {worst_inverse:.2f} LSB against the unscaled inverse DFT")
    assert worst_forward < 4, "forward transform is off"
    assert worst_inverse < 40, "inverse transform is off"
    return worst_forward, worst_inverse


if __name__ == "__main__":
    self_test()
