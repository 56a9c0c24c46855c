import random
import sys
from pathlib import Path

import numpy
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from dpd_model import (POINTS, RECORD_WORDS, Record, RecordParameters, Sizes, bitrev, capture_record,  # noqa: E402
                       correlate_block, east_stream, gradient_input, join_word, lag_index, lanes,
                       precorrection_filter, split_word, train_record, transform, twiddle, update_band,
                       update_delta)
from plant import Plant  # noqa: E402

TAPS = 12
SIZES = Sizes(TAPS)
ZERO = ([0] * TAPS, [0] * TAPS)
CASES = ROOT / "tests" / "cases"


def impulse_streams(count, band, position, value):
    """Valid streams of zeros with one sample set in one band."""
    lo = [(1, 0)] * count
    hi = [(1, 0)] * count
    stream = lo if band == 0 else hi
    word = position // 2
    stream[word] = (1, join_word(value, 0) if position % 2 == 0 else join_word(0, value))
    return lo, hi


def samples_of(words):
    out = []
    for _, data in words:
        out += split_word(data)
    return out


def white_record(rng, plant, taps=TAPS, lo_valid=True):
    count = RECORD_WORDS + 64
    lo = [(1 if lo_valid else 0, join_word(rng.randint(-900, 900), rng.randint(-900, 900))) for _ in range(count)]
    hi = [(1, join_word(rng.randint(-900, 900), rng.randint(-900, 900))) for _ in range(count)]
    adc = plant.adc_words(*precorrection_filter(lo, hi, ZERO, taps))
    return capture_record(lo, hi, adc, 16, 16, 0)


# PRECORRECTION FILTER

@pytest.mark.parametrize("value, expected", [(1, 1), (-1, -1), (3, 2), (-3, -2), (2, 1), (-2, -1)])
def test_filter_rounds_ties_away_from_zero(value, expected):
    h_lo = [0] * TAPS
    h_lo[SIZES.oldest] = 16384
    lo, hi = impulse_streams(16, 1, 12, value)
    east_lo, _ = precorrection_filter(lo, hi, (h_lo, [0] * TAPS), TAPS)
    assert samples_of(east_lo)[12] == expected


@pytest.mark.parametrize("sample, expected", [(2047, 2047), (-2048, -2048)])
def test_filter_saturates(sample, expected):
    h_lo = [0] * TAPS
    h_lo[SIZES.oldest] = 32767
    word = (1, join_word(sample, sample))
    east_lo, _ = precorrection_filter([word] * 8, [word] * 8, (h_lo, [0] * TAPS), TAPS)
    assert samples_of(east_lo)[6] == expected


def test_filter_lag_order():
    h_lo = [0] * TAPS
    h_lo[TAPS - 1] = 32767
    lo, hi = impulse_streams(24, 1, 30, 1000)
    east_lo, _ = precorrection_filter(lo, hi, (h_lo, [0] * TAPS), TAPS)
    out = samples_of(east_lo)
    assert out[30 - SIZES.newest] == 1000
    assert sum(abs(v) for v in out) == 1000


def test_filter_invalid_words_are_zero():
    rng = random.Random(5)
    lo = [(1, join_word(rng.randint(-900, 900), rng.randint(-900, 900))) for _ in range(12)]
    hi = [(1, join_word(rng.randint(-900, 900), rng.randint(-900, 900))) for _ in range(12)]
    gapped = lo[:4] + [(0, word) for _, word in lo[4:8]] + lo[8:]
    zeroed = lo[:4] + [(1, 0)] * 4 + lo[8:]
    coefficients = ([9000] * TAPS, [-7000] * TAPS)
    east_lo, east_hi = precorrection_filter(gapped, hi, coefficients, TAPS)
    reference_lo, reference_hi = precorrection_filter(zeroed, hi, coefficients, TAPS)
    assert east_lo[4:8] == [(0, 0)] * 4
    assert east_hi == reference_hi
    assert east_lo[:4] + east_lo[8:] == reference_lo[:4] + reference_lo[8:]


def test_filter_latency_is_ten_cycles():
    lo = [(1, join_word(5, 6))] * 3
    east_lo, east_hi = east_stream(lo, lo, ZERO, TAPS)
    assert east_lo[:10] == [(0, 0)] * 10
    assert east_lo[10] == (1, join_word(5, 6))
    assert len(east_hi) == 13


# TRANSFORM

def test_transform_matches_numpy():
    rng = random.Random(3)
    for _ in range(50):
        re = [rng.randint(-24576, 24576) for _ in range(POINTS)]
        im = [rng.randint(-8192, 8192) for _ in range(POINTS)]
        out_re, out_im = transform(re, im)
        reference = numpy.fft.fft(numpy.array(re) + 1j * numpy.array(im)) / POINTS
        got = numpy.array([out_re[bitrev(k)] + 1j * out_im[bitrev(k)] for k in range(POINTS)])
        assert numpy.max(numpy.abs(got - reference)) < 4.0


def test_twiddle_exact_cases():
    assert twiddle(1234, -567, 0, 16) == (1234, -567)
    assert twiddle(1234, -567, 8, 16) == (-567, -1234)
    assert twiddle(-32768, 5, 2, 4) == (5, 32767)


def test_twiddle_rounding():
    assert twiddle(32767, 0, 1, 4) == (23169, -23169)
    assert twiddle(-32768, -32768, 1, 4) == (-32768, 0)
    assert twiddle(3, 0, 1, 4) == (2, -2)


def test_transform_stays_in_sixteen_bits():
    re = [32767] * 32 + [-32768] * 32
    out_re, out_im = transform(re, [-32768] * POINTS)
    assert all(-32768 <= v <= 32767 for v in out_re + out_im)


# RECORD CAPTURE

def test_odd_offset_pairs_samples():
    stream = [(1, join_word(2 * n, 2 * n + 1)) for n in range(600)]
    west = [(1, 0)] * 600
    record = capture_record(west, west, stream, 0, 7, 5)
    assert split_word(record.adc[0]) == (15, 16)
    assert split_word(record.adc[511]) == (2 * 518 + 1, 2 * 519)
    even = capture_record(west, west, stream, 0, 7, 4)
    assert split_word(even.adc[0]) == (14, 15)


@pytest.mark.parametrize("offset, missing, rejected", [(4, 511, True), (4, 512, False), (5, 512, True), (5, -1, False)])
def test_record_rejected_on_missing_word(offset, missing, rejected):
    stream = [(1, join_word(n, n)) for n in range(600)]
    stream[10 + missing] = (0, 0)
    west = [(1, 0)] * 600
    assert capture_record(west, west, stream, 0, 10, offset).rejected == rejected


def test_rejected_record_keeps_both_sets():
    record = Record([0] * RECORD_WORDS, [0] * RECORD_WORDS, [0] * RECORD_WORDS, False, False, True)
    shadow = ([5] * TAPS, [-5] * TAPS)
    result = train_record(record, RecordParameters(step=65535), shadow, TAPS)
    assert not result.swapped and result.fifo_error and result.shadow == shadow


# BIN CORRELATOR

def test_bins_classed_by_folded_frequency():
    for k in range(1, POINTS):
        assert lanes(k, 16, 2) == lanes(POINTS - k, 16, 2)
    assert lanes(52, 16, 2) == (True, False)
    assert lanes(50, 16, 2) == (True, True)
    assert lanes(52, 16, 2, fold=False) == (False, True)


def test_lane_comparison_is_signed():
    assert all(lanes(k, 1, 3)[1] for k in range(POINTS))


def test_accumulator_saturates_without_wrapping():
    full = [(32767, -32768)] * POINTS
    acc_lo = [(0, 0)] * POINTS
    acc_hi = [(0, 0)] * POINTS
    previous = 0
    for block in range(40):
        correlate_block(acc_lo, acc_hi, full, full, full, block == 0, 32, 32)
        assert acc_lo[0][0] >= previous
        previous = acc_lo[0][0]
    assert acc_lo[0][0] == 2 ** 31 - 1
    assert acc_lo[0][1] == 0


def test_first_block_overwrites():
    acc_lo = [(123, 456)] * POINTS
    acc_hi = [(123, 456)] * POINTS
    bins = [(0, 0)] * POINTS
    correlate_block(acc_lo, acc_hi, bins, bins, bins, True, 16, 2)
    assert acc_lo == [(0, 0)] * POINTS and acc_hi == [(0, 0)] * POINTS


# GRADIENT AND UPDATE

def test_lag_mapping():
    assert lag_index(SIZES.oldest, TAPS) == 0
    assert lag_index(0, TAPS) == SIZES.oldest
    assert lag_index(TAPS - 1, TAPS) == POINTS - SIZES.newest


def test_gradient_input_conjugates_and_saturates():
    acc = [(0, 0)] * POINTS
    acc[bitrev(3)] = (-40000 * 4, -40000 * 4)
    acc[bitrev(5)] = (6, 6)
    re, im = gradient_input(acc, 2)
    assert (re[3], im[3]) == (-32768, 32767)
    assert (re[5], im[5]) == (2, -2)
    assert RecordParameters(grad_shift=20).shift == 16


def test_update_rounding_and_saturation():
    assert update_delta(32768, 1) == 1
    assert update_delta(32767, 1) == 0
    assert update_delta(32768, -1) == 0
    assert update_delta(32769, -1) == -1
    assert update_delta(65535, -32768) == -32767
    assert update_delta(65535, 32767) == 32767
    grad = [0] * POINTS
    grad[lag_index(0, TAPS)] = -32768
    grad[lag_index(1, TAPS)] = 32767
    updated = update_band([32000, -32000] + [0] * (TAPS - 2), grad, 65535, TAPS)
    assert updated[:2] == [32767, -32768]


@pytest.mark.parametrize("band", [0, 1])
def test_single_lag_leak_moves_its_own_tap(band):
    lag = SIZES.newest if band == 0 else -SIZES.oldest
    leak = {lag: 0.1}
    plant = Plant(leak_lo=leak if band == 0 else {}, leak_hi=leak if band == 1 else {})
    record = white_record(random.Random(band), plant)
    result = train_record(record, RecordParameters(step=32768), ZERO, TAPS)
    moves = result.shadow[band]
    target = lag + SIZES.oldest
    assert max(range(TAPS), key=lambda i: abs(moves[i])) == target
    assert moves[target] < 0


def test_skipped_band_keeps_coefficients():
    plant = Plant(leak_lo={0: 0.1})
    record = white_record(random.Random(7), plant, lo_valid=False)
    shadow = ([100] * TAPS, [0] * TAPS)
    result = train_record(record, RecordParameters(step=32768), shadow, TAPS)
    assert result.lo_skipped and not result.hi_skipped
    assert result.shadow[0] == [100] * TAPS
    assert result.status == 0x20


# VECTORS

def read_hex(path, bits=None):
    words = [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]
    return [word - (1 << bits) if bits and word >> (bits - 1) else word for word in words]


def bands(path):
    words = read_hex(path)
    lo = [((w >> 49) & 1, (w >> 25) & 0xFFFFFF) for w in words]
    hi = [((w >> 24) & 1, w & 0xFFFFFF) for w in words]
    return lo, hi


def test_filter_vectors_match_model():
    taps = read_hex(CASES / "filter_params.hex")[0]
    lo, hi = bands(CASES / "filter_west.hex")
    for name in ("a", "b"):
        coefficients = read_hex(CASES / f"filter_coef_{name}.hex", 16)
        expected = bands(CASES / f"filter_east_{name}.hex")
        assert precorrection_filter(lo, hi, (coefficients[:taps], coefficients[taps:]), taps) == expected


@pytest.mark.parametrize("name", ["open", "lag", "fullscale", "skip", "reject"])
def test_training_vectors_match_model(name):
    params = read_hex(CASES / f"train_{name}_params.hex")
    taps, step, band_edge, offset, shift, trigger, c0_count, a0_count, a0_below = params[:9]
    status, swapped = params[11:13]
    lo, hi = bands(CASES / f"train_{name}_west.hex")
    adc = [((w >> 24) & 1, w & 0xFFFFFF) for w in read_hex(CASES / f"train_{name}_adc.hex")]
    initial = read_hex(CASES / f"train_{name}_initial.hex", 16)
    expected = read_hex(CASES / f"train_{name}_expect.hex", 16)
    assert len(expected) == c0_count * a0_count * 2 * taps

    parameters = RecordParameters(step, band_edge, offset, shift)
    for c0_index, a0_index in ((0, 0), (c0_count - 1, a0_count - 1), (3, a0_count // 2)):
        c0 = trigger + c0_index
        a0 = c0 + offset // 2 - a0_below + a0_index
        record = capture_record(lo, hi, adc, c0, a0, offset)
        result = train_record(record, parameters, (initial[:taps], initial[taps:]), taps)
        block = (c0_index * a0_count + a0_index) * 2 * taps
        assert result.shadow[0] + result.shadow[1] == expected[block:block + 2 * taps]
        assert (result.status, int(result.swapped)) == (status, swapped)
