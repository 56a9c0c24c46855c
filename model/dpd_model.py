import math
from dataclasses import dataclass, field

RECORD_WORDS = 512
RECORD_SAMPLES = 2 * RECORD_WORDS
POINTS = 64
FILTER_LATENCY = 10


# NUMBER FORMATS

def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if x > high else low if x < low else x


def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def bitrev(t):
    result = 0
    for bit in range(6):
        result = (result << 1) | ((t >> bit) & 1)
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_word(word):
    return to_signed(word, 12), to_signed(word >> 12, 12)


def join_word(earlier, later):
    return (earlier & 0xFFF) | ((later & 0xFFF) << 12)


def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    return -magnitude if x < 0 else magnitude


# SIZES

@dataclass(frozen=True)
class Sizes:
    taps: int

    @property
    def newest(self):
        return self.taps // 2

    @property
    def oldest(self):
        return self.taps - 1 - self.taps // 2

    @property
    def segment(self):
        return 65 - self.taps

    @property
    def blocks(self):
        return (RECORD_SAMPLES - (self.taps - 1)) // self.segment


# PRECORRECTION FILTER

def stream_samples(words):
    """Samples of a (valid, data) word stream, with invalid words as zero."""
    samples = []
    for valid, data in words:
        earlier, later = split_word(data) if valid else (0, 0)
        samples += [earlier, later]
    return samples


def filter_sample(own, other, m, coefficients, sizes):
    acc = own[m] << 15
    for i, h in enumerate(coefficients):
        n = m + i - sizes.oldest
        if 0 <= n < len(other):
            acc += h * other[n]
    return sat((acc + (1 << 14) - (1 if acc < 0 else 0)) >> 15, 12)


def precorrection_filter(west_lo, west_hi, coefficient_sets, taps):
    """East words of both bands, one per west word, for east cycle n + 10.

    coefficient_sets is one (h_lo, h_hi) pair, or a list with the active pair
    for every word. Samples before the first and after the last word are zero.
    """
    sizes = Sizes(taps)
    if isinstance(coefficient_sets, tuple):
        coefficient_sets = [coefficient_sets] * len(west_lo)
    lo = stream_samples(west_lo)
    hi = stream_samples(west_hi)

    east_lo, east_hi = [], []
    for c, (h_lo, h_hi) in enumerate(coefficient_sets):
        for band, own, other, h, east in ((west_lo, lo, hi, h_lo, east_lo), (west_hi, hi, lo, h_hi, east_hi)):
            if not band[c][0]:
                east.append((0, 0))
                continue
            earlier = filter_sample(own, other, 2 * c, h, sizes)
            later = filter_sample(own, other, 2 * c + 1, h, sizes)
            east.append((1, join_word(earlier, later)))
    return east_lo, east_hi


def east_stream(west_lo, west_hi, coefficient_sets, taps):
    """The east ports cycle by cycle, FILTER_LATENCY cycles behind the west register."""
    east_lo, east_hi = precorrection_filter(west_lo, west_hi, coefficient_sets, taps)
    idle = [(0, 0)] * FILTER_LATENCY
    return idle + east_lo, idle + east_hi


# TRANSFORM

def twiddle_factor(k, h):
    angle = 2 * math.pi * k / (2 * h)
    return sat(round_half_away(32768 * math.cos(angle)), 16), sat(round_half_away(-32768 * math.sin(angle)), 16)


TWIDDLES = {(k, h): twiddle_factor(k, h) for h in (1, 2, 4, 8, 16, 32) for k in range(h)}


def twiddle(re, im, k, h):
    if k == 0:
        return re, im
    if 2 * k == h:
        return im, sat(-re, 16)
    wr, wi = TWIDDLES[(k, h)]
    return sat(rnd(re * wr - im * wi, 15), 16), sat(rnd(re * wi + im * wr, 15), 16)


def transform(frame_re, frame_im):
    """64-point DIF transform with one half per stage, results in position order.

    Position t holds bin bitrev(t) and approximates X[k] / 64.
    """
    re = list(frame_re)
    im = list(frame_im)
    h = POINTS // 2
    while h >= 1:
        for base in range(0, POINTS, 2 * h):
            for k in range(h):
                top = base + k
                bottom = top + h
                u_re, u_im, v_re, v_im = re[top], im[top], re[bottom], im[bottom]
                re[top] = rnd(u_re + v_re, 1)
                im[top] = rnd(u_im + v_im, 1)

                # The difference of 32767 and -32768 rounds to 32768, so it is
                # saturated to keep every value in 16 bits.
                d_re = sat(rnd(u_re - v_re, 1), 16)
                d_im = sat(rnd(u_im - v_im, 1), 16)
                re[bottom], im[bottom] = twiddle(d_re, d_im, k, h)
        h //= 2
    return re, im


# RECORD CAPTURE

@dataclass
class Record:
    lo: list
    hi: list
    adc: list
    lo_invalid: bool
    hi_invalid: bool
    rejected: bool


def capture_record(west_lo, west_hi, adc_stream, band_first, adc_first, trigger_offset):
    """Capture of one record.

    west_lo and west_hi are (valid, data) per core cycle, and band_first is the
    cycle of capture cycle 0. adc_stream is (present, data) per stream word, and
    adc_first is the stream word of capture cycle q.
    """
    lo, hi = [], []
    lo_invalid = hi_invalid = False
    for c in range(band_first, band_first + RECORD_WORDS):
        lo_valid, lo_data = west_lo[c]
        hi_valid, hi_data = west_hi[c]
        lo.append(lo_data if lo_valid else 0)
        hi.append(hi_data if hi_valid else 0)
        lo_invalid |= not lo_valid
        hi_invalid |= not hi_valid

    odd = trigger_offset & 1
    used = adc_stream[adc_first:adc_first + RECORD_WORDS + odd]
    if len(used) < RECORD_WORDS + odd:
        raise ValueError("ADC stream ends inside the record")
    words = [data if present else 0 for present, data in used]
    rejected = not all(present for present, _ in used)
    if odd:
        adc = [join_word(split_word(words[k])[1], split_word(words[k + 1])[0]) for k in range(RECORD_WORDS)]
    else:
        adc = words
    return Record(lo, hi, adc, lo_invalid, hi_invalid, rejected)


# BLOCKS

def record_samples(words):
    samples = []
    for word in words:
        samples += split_word(word)
    return samples


def block_frames(record, taps):
    """Engine inputs of every block: (X_lo, X_hi, E) real frames of 16-bit values."""
    sizes = Sizes(taps)
    lo = record_samples(record.lo)
    hi = record_samples(record.hi)
    adc = record_samples(record.adc)
    frames = []
    for block in range(sizes.blocks):
        window = range(block * sizes.segment, block * sizes.segment + POINTS)
        x_lo = [4 * lo[n] for n in window]
        x_hi = [4 * hi[n] for n in window]
        error = [4 * (adc[n] - lo[n] - hi[n]) if sizes.oldest <= w <= 63 - sizes.newest else 0
                 for w, n in enumerate(window)]
        frames.append((x_lo, x_hi, error))
    return frames


# BIN CORRELATOR

def lanes(k, edge, width, fold=True):
    """Lane membership of bin k. fold=False classes by natural index (DR-8 failing case)."""
    f = min(k, POINTS - k) if fold else k
    return f < edge + width, f >= edge - width


def product(e, x):
    """E * conj(X) for (re, im) pairs."""
    return e[0] * x[0] + e[1] * x[1], e[1] * x[0] - e[0] * x[1]


def correlate_block(acc_lo, acc_hi, x_lo, x_hi, error, first, edge, width, fold=True):
    """Accumulate one block. All bin lists are in engine position order."""
    for t in range(POINTS):
        lane_lo, lane_hi = lanes(bitrev(t), edge, width, fold)
        for acc, lane, reference in ((acc_lo, lane_lo, x_hi[t]), (acc_hi, lane_hi, x_lo[t])):
            p = product(error[t], reference)
            s = (rnd(p[0], 5), rnd(p[1], 5)) if lane else (0, 0)
            if first:
                acc[t] = s
            else:
                acc[t] = (sat(acc[t][0] + s[0], 32), sat(acc[t][1] + s[1], 32))


def engine_output(frame):
    re, im = transform(frame, [0] * POINTS)
    return list(zip(re, im))


def accumulate_record(record, taps, edge, width, fold=True, on_block=None):
    acc_lo = [(0, 0)] * POINTS
    acc_hi = [(0, 0)] * POINTS
    for block, (x_lo, x_hi, error) in enumerate(block_frames(record, taps)):
        bins = engine_output(x_lo), engine_output(x_hi), engine_output(error)
        correlate_block(acc_lo, acc_hi, *bins, block == 0, edge, width, fold)
        if on_block:
            on_block(block, bins)
    return acc_lo, acc_hi


# GRADIENT

def gradient_input(acc, grad_shift):
    """Engine input frame, natural order: input k is accumulator word bitrev(k)."""
    frame_re, frame_im = [], []
    for k in range(POINTS):
        re, im = acc[bitrev(k)]
        frame_re.append(sat(rnd(re, grad_shift), 16))
        frame_im.append(sat(-sat(rnd(im, grad_shift), 16), 16))
    return frame_re, frame_im


def gradient(acc, grad_shift):
    """Correlation by index n = 0 .. 63, the real part of the inverse transform."""
    re, _ = transform(*gradient_input(acc, grad_shift))
    by_index = [0] * POINTS
    for t in range(POINTS):
        by_index[bitrev(t)] = re[t]
    return by_index


def lag_index(i, taps):
    return (Sizes(taps).oldest - i) % POINTS


# UPDATE

def update_delta(step, grad):
    return (step * grad + (1 << 15)) >> 16


def update_band(coefficients, grad_by_index, step, taps):
    return [sat(h - update_delta(step, grad_by_index[lag_index(i, taps)]), 16) for i, h in enumerate(coefficients)]


# TRAINING

@dataclass(frozen=True)
class RecordParameters:
    step: int = 0
    band_edge: int = 0x0210
    trigger_offset: int = 0
    grad_shift: int = 0

    @property
    def edge(self):
        return self.band_edge & 0x3F

    @property
    def width(self):
        return (self.band_edge >> 8) & 0x3F

    @property
    def shift(self):
        return min(self.grad_shift & 0x1F, 16)


@dataclass
class TrainingResult:
    shadow: tuple
    swapped: bool
    fifo_error: bool
    lo_skipped: bool
    hi_skipped: bool
    acc_lo: list = field(default_factory=list)
    acc_hi: list = field(default_factory=list)
    grad_lo: list = field(default_factory=list)
    grad_hi: list = field(default_factory=list)

    @property
    def status(self):
        return (self.fifo_error << 4) | (self.lo_skipped << 5) | (self.hi_skipped << 6)


def train_record(record, parameters, shadow, taps, skip=True, fold=True):
    """Shadow set after one record. With a swap, the active set equals it."""
    h_lo, h_hi = shadow
    if record.rejected:
        return TrainingResult((list(h_lo), list(h_hi)), False, True, False, False)

    acc_lo, acc_hi = accumulate_record(record, taps, parameters.edge, parameters.width, fold)
    grad_lo = gradient(acc_lo, parameters.shift)
    grad_hi = gradient(acc_hi, parameters.shift)

    lo_skipped = skip and record.lo_invalid
    hi_skipped = skip and record.hi_invalid
    new_lo = list(h_lo) if lo_skipped else update_band(h_lo, grad_lo, parameters.step, taps)
    new_hi = list(h_hi) if hi_skipped else update_band(h_hi, grad_hi, parameters.step, taps)
    return TrainingResult((new_lo, new_hi), True, False, lo_skipped, hi_skipped, acc_lo, acc_hi, grad_lo, grad_hi)
