#!/usr/bin/env python3
import argparse
import cmath
import math
import random
from pathlib import Path

import numpy

from dpd_model import (POINTS, RECORD_WORDS, RecordParameters, Sizes, accumulate_record, bitrev, block_frames,
                       capture_record, engine_output, join_word, lanes, precorrection_filter, product, rnd, train_record)
from plant import Plant

ROOT = Path(__file__).resolve().parent.parent
LOOP_WORDS = 20                         # FIFO latency assumed by the alignment, in words
LOOP_DELAY = 7                          # plant delay in samples
TRIGGER_OFFSET = 2 * LOOP_WORDS + LOOP_DELAY
AMPLITUDE = 960                         # white band samples, uniform in +-AMPLITUDE
BAND_EDGE = 0x0210                      # edge 16, width 2, the reset value
GRAD_SHIFT = 0
RECOMMENDED_STEP = 0x7000


# LOOP GAIN

def signal_power(amplitude):
    return amplitude * amplitude / 3


def step_for(mu_lambda, taps, power):
    """STEP that gives the loop gain mu_lambda for white bands of the given mean square."""
    sizes = Sizes(taps)
    return min(65535, round(mu_lambda * 2 ** 44 / (sizes.blocks * sizes.segment * power)))


# STIMULUS

def white_band(rng, count, amplitude=AMPLITUDE):
    return [(1, join_word(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)))
            for _ in range(count)]


def tone_band(rng, count, bins, amplitude):
    phases = [rng.uniform(0, 2 * math.pi) for _ in bins]
    scale = amplitude / len(bins)

    def sample(m):
        return round(scale * sum(math.cos(2 * math.pi * k * m / POINTS + phase) for k, phase in zip(bins, phases)))

    return [(1, join_word(sample(2 * n), sample(2 * n + 1))) for n in range(count)]


def silent_band(count):
    return [(0, 0)] * count


# CLOSED LOOP

class Loop:
    lead = 32

    def __init__(self, taps, plant, parameters, rng, make_bands):
        self.taps = taps
        self.plant = plant
        self.parameters = parameters
        self.rng = rng
        self.make_bands = make_bands
        self.shadow = ([0] * taps, [0] * taps)
        self.active = self.shadow

    def play(self, coefficients):
        q = self.parameters.trigger_offset // 2
        count = self.lead + RECORD_WORDS + q + 8
        lo, hi = self.make_bands(self.rng, count)
        adc = self.plant.adc_words(*precorrection_filter(lo, hi, coefficients, self.taps))
        c0 = self.lead
        return capture_record(lo, hi, adc, c0, c0 + q - LOOP_WORDS, self.parameters.trigger_offset)

    def record(self, skip=True, fold=True, stale=False):
        """One record played with the active set, then the update and the swap.

        With stale=True the record is played with the set before the active one,
        as when capture overlaps training (DR-3 failing case).
        """
        played = self.previous if stale and hasattr(self, "previous") else self.active
        result = train_record(self.play(played), self.parameters, self.shadow, self.taps, skip, fold)
        self.previous = self.active
        self.shadow = result.shadow
        if result.swapped:
            self.active = result.shadow
        return result


def lane_residual(coefficients, leak, taps, band, parameters):
    """RMS of (H + G) over the bins of the band's own lane, in units of one."""
    oldest = Sizes(taps).oldest
    total, count = 0.0, 0
    for k in range(POINTS):
        lane_lo, lane_hi = lanes(k, parameters.edge, parameters.width)
        if not (lane_lo if band == 0 else lane_hi):
            continue
        response = 0
        for i, h in enumerate(coefficients):
            lag = i - oldest
            response += (h / 32768 + leak.get(lag, 0.0)) * cmath.exp(2j * math.pi * k * lag / POINTS)
        total += abs(response) ** 2
        count += 1
    return math.sqrt(total / count)


def lane_matrix(taps, band, parameters):
    """Correlation of the band's lane between its own coefficients, per unit of white input."""
    bins = [k for k in range(POINTS) if lanes(k, parameters.edge, parameters.width)[band]]
    lags = numpy.arange(taps)
    difference = lags[:, None] - lags[None, :]
    return sum(numpy.cos(2 * math.pi * k * difference / POINTS) for k in bins) / POINTS


def restricted_leak(leak, taps, band, parameters):
    """The part of a leak that lies in the band's own lane.

    Coefficient patterns that mostly act on the other lane's bins have a small
    eigenvalue and converge slowly, so the convergence case uses a leak without them.
    """
    oldest = Sizes(taps).oldest
    values, vectors = numpy.linalg.eigh(lane_matrix(taps, band, parameters))
    kept = vectors[:, values > 0.5]
    raw = numpy.array([leak.get(i - oldest, 0.0) for i in range(taps)])
    projected = kept @ (kept.T @ raw)
    return {i - oldest: float(v) for i, v in enumerate(projected)}


def coefficient_error_db(loop, start):
    error = 0.0
    for coefficients, leak in zip(loop.shadow, (loop.plant.leak_lo, loop.plant.leak_hi)):
        oldest = Sizes(loop.taps).oldest
        error += sum((h / 32768 + leak.get(i - oldest, 0.0)) ** 2 for i, h in enumerate(coefficients))
    return 10 * math.log10(max(error, 1e-30) / start)


def residual_db(loop, initial):
    now = sum(lane_residual(loop.shadow[b], leak, loop.taps, b, loop.parameters) ** 2
              for b, leak in enumerate((loop.plant.leak_lo, loop.plant.leak_hi)))
    return 10 * math.log10(max(now, 1e-30) / initial)


def initial_residual(loop):
    return sum(lane_residual([0] * loop.taps, leak, loop.taps, b, loop.parameters) ** 2
               for b, leak in enumerate((loop.plant.leak_lo, loop.plant.leak_hi)))


# CASES

def dr1_case(taps, rng, step, lag_side):
    sizes = Sizes(taps)
    band = 0 if lag_side == "+F" else 1
    lag = sizes.newest if band == 0 else -sizes.oldest
    leak = {lag: 0.1}
    plant = Plant(leak_lo=leak if band == 0 else {}, leak_hi=leak if band == 1 else {}, delay=LOOP_DELAY)
    parameters = RecordParameters(step, BAND_EDGE, TRIGGER_OFFSET, GRAD_SHIFT)
    loop = Loop(taps, plant, parameters, rng, lambda r, n: (white_band(r, n), white_band(r, n)))
    start = initial_residual(loop)

    first = loop.record()
    peak = max(max(abs(v) for v in pair) for pair in first.acc_lo + first.acc_hi)
    moves = first.shadow[band]
    target = lag + sizes.oldest
    largest = max(range(taps), key=lambda i: abs(moves[i]))
    runner_up = max((abs(m) for i, m in enumerate(moves) if i != target), default=0)
    other_band = max(abs(m) for m in first.shadow[1 - band])
    against = moves[target] < 0
    records = [residual_db(loop, start)]
    for _ in range(7):
        loop.record()
        records.append(residual_db(loop, start))

    name = "h_lo" if band == 0 else "h_hi"
    falling = all(b < a for a, b in zip(records, records[1:]))
    ok = largest == target and against and falling and records[-1] < -12
    text = " ".join(f"{v:.0f}" for v in records)
    return {
        "case": f"DR-1 leak 0.1 at lag {lag:+d}",
        "setting": f"STEP {step}",
        "result": (f"record 1 moves {name}[{target}] by {moves[target]} of {round(0.1 * 32768)}, next tap {runner_up},"
                   f" other band {other_band}; lane error per record {text} dB"),
        "ok": ok,
        "peak": peak,
    }


def dr3_case(taps, rng, power):
    step = step_for(1.0, taps, power)
    parameters = RecordParameters(step, BAND_EDGE, TRIGGER_OFFSET, GRAD_SHIFT)
    leak_lo = restricted_leak({-2: 0.02, 0: 0.06, 3: -0.03}, taps, 0, parameters)
    leak_hi = restricted_leak({-1: -0.04, 1: 0.05, 4: 0.02}, taps, 1, parameters)
    start = sum(v * v for v in list(leak_lo.values()) + list(leak_hi.values()))
    rows = []
    for stale in (False, True):
        plant = Plant(leak_lo=leak_lo, leak_hi=leak_hi, delay=LOOP_DELAY)
        loop = Loop(taps, plant, parameters, random.Random(rng.random()),
                    lambda r, n: (white_band(r, n), white_band(r, n)))
        trace = []
        for _ in range(8):
            loop.record(stale=stale)
            trace.append(coefficient_error_db(loop, start))
        falling = all(b < a for a, b in zip(trace, trace[1:4]))
        text = " ".join(f"{v:.0f}" for v in trace)
        if stale:
            rows.append({"case": "DR-3 stale gradient (failing case)", "setting": f"STEP {step}",
                         "result": f"coefficient error per record {text} dB", "ok": not falling})
        else:
            rows.append({"case": "DR-3 continuous, mu lambda 1", "setting": f"STEP {step}",
                         "result": f"coefficient error per record {text} dB", "ok": falling and trace[-1] < -25})
    return rows


def dr4_case(taps, rng):
    plant = Plant(gain_lo=-0.5, gain_hi=-0.5, delay=LOOP_DELAY)
    parameters = RecordParameters(0, BAND_EDGE, TRIGGER_OFFSET, GRAD_SHIFT)

    def crossover_tone(r, n):
        tone = [(1, join_word(round(2047 * math.cos(math.pi * m / 2 + 0.3)),
                              round(2047 * math.cos(math.pi * (m + 1) / 2 + 0.3)))) for m in range(0, 2 * n, 2)]
        return tone, list(tone)

    loop = Loop(taps, plant, parameters, rng, crossover_tone)
    record = loop.play(loop.active)
    acc_lo, acc_hi = accumulate_record(record, taps, parameters.edge, parameters.width)

    exact_lo = [[0, 0] for _ in range(POINTS)]
    exact_hi = [[0, 0] for _ in range(POINTS)]
    unshifted = [0] * POINTS
    for x_lo, x_hi, error in block_frames(record, taps):
        bins_lo, bins_hi, bins_error = engine_output(x_lo), engine_output(x_hi), engine_output(error)
        for t in range(POINTS):
            lane_lo, lane_hi = lanes(bitrev(t), parameters.edge, parameters.width)
            for exact, lane, reference in ((exact_lo, lane_lo, bins_hi[t]), (exact_hi, lane_hi, bins_lo[t])):
                if lane:
                    p = product(bins_error[t], reference)
                    exact[t][0] += rnd(p[0], 5)
                    exact[t][1] += rnd(p[1], 5)
            unshifted[t] += product(bins_error[t], bins_hi[t])[0]

    equal = all(tuple(e) == a for e, a in zip(exact_lo + exact_hi, acc_lo + acc_hi))
    peak = max(max(abs(v) for v in e) for e in exact_lo + exact_hi)
    peak_unshifted = max(abs(v) for v in unshifted)
    return {
        "case": "DR-4 full-scale crossover tone, h = 0",
        "setting": f"bin 16, {Sizes(taps).blocks} blocks",
        "result": (f"accumulators equal the exact sum, peak 2^{math.log2(peak):.1f} against 2^31"
                   f" (2^{math.log2(peak_unshifted):.1f} without the shift by 5)"),
        "ok": equal and peak < 2 ** 31,
    }


def dr5_case(taps, rng, step):
    leak_lo = {0: 0.08}
    parameters = RecordParameters(step, BAND_EDGE, TRIGGER_OFFSET, GRAD_SHIFT)
    rows = []
    for skip in (True, False):
        plant = Plant(leak_lo=leak_lo, delay=LOOP_DELAY)
        loop = Loop(taps, plant, parameters, random.Random(rng.random()),
                    lambda r, n: (silent_band(n), white_band(r, n)))
        start = [rng.randint(-3000, 3000) for _ in range(taps)]
        loop.shadow = (list(start), [0] * taps)
        loop.active = loop.shadow
        flags = []
        for _ in range(6):
            flags.append(loop.record(skip=skip).lo_skipped)
        drift = max(abs(a - b) for a, b in zip(loop.shadow[0], start))
        if skip:
            rows.append({"case": "DR-5 low band valid held low", "setting": f"STEP {step}",
                         "result": f"h_lo drift after 6 records {drift}, lo_skipped in {sum(flags)} of 6",
                         "ok": drift == 0 and all(flags)})
        else:
            rows.append({"case": "DR-5 without the skip (failing case)", "setting": f"STEP {step}",
                         "result": f"h_lo drift after 6 records {drift}", "ok": drift > 1000})
    return rows


def dr8_case(taps, rng, step):
    parameters = RecordParameters(step, BAND_EDGE, TRIGGER_OFFSET, GRAD_SHIFT)
    low_bins = list(range(1, 13))
    high_bins = list(range(20, 32))
    rows = []
    for fold in (True, False):
        plant = Plant(gain_lo=1.05, delay=LOOP_DELAY)

        def bands(r, n):
            return tone_band(r, n, low_bins, 900), tone_band(r, n, high_bins, 900)

        loop = Loop(taps, plant, parameters, random.Random(rng.random()), bands)
        for _ in range(6):
            loop.record(fold=fold)
        h_hi = max(abs(h) for h in loop.shadow[1])
        h_lo = max(abs(h) for h in loop.shadow[0])
        if fold:
            rows.append({"case": "DR-8 low-band gain error 5%, no leak", "setting": f"STEP {step}",
                         "result": f"after 6 records max |h_hi| {h_hi}, max |h_lo| {h_lo}", "ok": h_hi == 0})
        else:
            rows.append({"case": "DR-8 classed by natural bin (failing case)", "setting": f"STEP {step}",
                         "result": f"after 6 records max |h_hi| {h_hi}", "ok": h_hi > 100})
    return rows


# REPORT

def table(rows):
    headers = ("case", "setting", "result", "ok")
    cells = [[row["case"], row["setting"], row["result"], "yes" if row["ok"] else "NO"] for row in rows]
    widths = [max(len(h), *(len(c[i]) for c in cells)) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(cell, widths)).rstrip() for cell in cells]
    lines.append(rule)
    return lines


def write_document(path, taps, settings, rows):
    sizes = Sizes(taps)
    samples = sizes.blocks * sizes.segment
    weakest = math.sqrt(2 ** 44 / (65535 * samples))
    parameters = RecordParameters(0, BAND_EDGE)
    small = [sum(numpy.linalg.eigvalsh(lane_matrix(taps, band, parameters)) < 0.15) for band in (0, 1)]
    lines = [
        ".. generated by model/study.py, do not edit",
        "",
        "===================",
        "Training loop study",
        "===================",
        "",
        f"We run the reference model in closed loop with the plant model at TAPS = {taps}, which gives"
        f" {sizes.blocks} blocks of {sizes.segment} error samples.",
        "Every record is played wholly with the active set, trained, and swapped, as in continuous mode.",
        f"Both bands are white and uniform in +-{AMPLITUDE} LSB unless a case says otherwise.",
        f"The plant delays the loop by {LOOP_DELAY} samples, and with TRIGGER_OFFSET = {TRIGGER_OFFSET} and a FIFO"
        f" latency of {LOOP_WORDS} words the ADC record is aligned exactly to the bands.",
        "",
        "Recommended settings",
        "====================",
        "",
    ]
    lines += settings_table(settings)
    lines += [
        "",
        "The loop gain of one record for white bands is",
        "",
        ".. code-block:: text",
        "",
        "    mu lambda = STEP * B * L * s / 2^44",
        "",
        f"where B L ({samples} at TAPS = {taps}) is the number of error samples of a record and s is the mean square"
        " of the other band in LSB^2.",
        f"Because STEP is at most 65,535, a gain of 1 needs an RMS of at least {weakest:.0f} LSB in the other band.",
        "Weaker signals converge more slowly, and every step of GRAD_SHIFT halves the gain again,",
        "so GRAD_SHIFT above 0 is only useful for strong signals whose accumulators pass 16 bits.",
        "",
        "Observations",
        "============",
        "",
        "* Each lane covers only part of the bins, so a coefficient pattern that acts mainly on the other lane's bins"
        " is hardly seen by the gradient.",
        f"  At the recommended BAND_EDGE, {small[0]} of the {taps} eigenvalues of the low lane's correlation matrix"
        f" and {small[1]} of the high lane's are below 0.15.",
        "  A single-lag leak therefore moves the neighbouring taps too, and its last part converges slowly (DR-1 rows).",
        "* The DR-3 case uses a leak restricted to each band's lane by construction (projected onto the eigenvectors"
        " above 0.5).",
        "  Its error falls every record until it reaches the floor set by the other band's signal.",
        f"* With 12-bit data the bins are at most 2^13 (X) and 24,576 (E), so a record of {sizes.blocks} blocks stays"
        " below 2^28 and the saturation of the accumulators is never reached.",
        "  The full-scale case checks that the accumulators equal the exact sum.",
        "* A row marked as a failing case runs the design as it was before the review's fix, and it is ok when the"
        " fault shows.",
        "",
        "Results",
        "=======",
        "",
    ]
    lines += table(rows)
    path.write_text("\n".join(lines) + "\n")


def settings_table(settings):
    widths = [max(len("register"), *(len(s[0]) for s in settings)), max(len("value"), *(len(s[1]) for s in settings)),
              max(len("reason"), *(len(s[2]) for s in settings))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(("register", "value", "reason"), widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(s, widths)).rstrip() for s in settings]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "model_study.rst")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    taps = args.taps

    power = signal_power(AMPLITUDE)
    step = RECOMMENDED_STEP
    gain = step / step_for(1.0, taps, power)
    rows = [dr1_case(taps, rng, step, "+F"), dr1_case(taps, rng, step, "-P")]
    peak = max(row["peak"] for row in rows)
    settings = [
        ("STEP", f"{step} ({step:#06x})", f"mu lambda {gain:.2f} for white bands of {math.sqrt(power):.0f} LSB RMS"),
        ("GRAD_SHIFT", f"{GRAD_SHIFT}", f"full gain, accumulator peak 2^{math.log2(peak):.1f} at a leak of 0.1"),
        ("BAND_EDGE", f"{BAND_EDGE:#06x}", "edge 16, width 2 (reset value)"),
    ]

    rows += dr3_case(taps, rng, power)
    rows.append(dr4_case(taps, rng))
    rows += dr5_case(taps, rng, step)
    rows += dr8_case(taps, rng, step)

    print("\n".join(settings_table(settings)))
    print()
    print("\n".join(table(rows)))
    write_document(args.doc, taps, settings, rows)
    failed = [row["case"] for row in rows if not row["ok"]]
    if failed:
        print("failed: " + ", ".join(failed))
        raise SystemExit(1)


if __name__ == "__main__":
    main()
