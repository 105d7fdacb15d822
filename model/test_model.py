#!/usr/bin/env python3
# Reference model self-checks

import importlib.util
import math
import os
import random
import re
import subprocess
import sys
from pathlib import Path

MODEL_PATH = Path(__file__).resolve().parent / "twb_model.py"

# Each mutant is a text substitution in the model that at least one check
# must catch. Run one with TWB_MODEL_MUTANT=name, or all with --mutants.
MUTANTS = {
    "output_from_c": ("y = b + ((total", "y = c + ((total"),
    "d1_weight": ("+ 6 * c - d, 20)", "+ 7 * c - d, 20)"),
    "sixth_constant": ("total * 10923", "total * 10240"),
    "cube_of_mu": ("m3 = (m2 * mu) >> 16", "m3 = (m2 * m2) >> 16"),
    "rotator_sign": ("i * cosine - q * sine", "i * cosine + q * sine"),
    "table_swap": ("table.append((cosine, sine))", "table.append((sine, cosine))"),
    "ring_wrap": ("ring_sample -= RING_SAMPLES", "ring_sample -= RING_SAMPLES - 1"),
    "bank_sign": ("(index + carrier) % BANKS", "(index - carrier) % BANKS"),
    "row_stride": ("ROWS_PER_CARRIER * carrier + index // 8", "ROWS_PER_CARRIER * carrier + index // 7"),
    "drift_shift": ("(4 + frame_log2)", "(3 + frame_log2)"),
    "history_full": ("if h == HISTORY_WORDS:", "if h == HISTORY_WORDS - 1:"),
    "mu_bits": (">> 7\n", ">> 6\n"),
    "tap_offset": ("first = sample_number(position) - 1", "first = sample_number(position)"),
    "start_lower_bound": ("not SAMPLE_STEP <= position", "not 0 <= position"),
    "correction_clamp": ("min(CORRECTION_LIMIT, (error", "min(CORRECTION_LIMIT - 1, (error"),
    "correction_inclusive": ("abs(correction) > CORRECTION_LIMIT", "abs(correction) >= CORRECTION_LIMIT"),
    "error_margin": ("(m + TRACKING_MARGIN) << 16", "m << 16"),
    "error_width": ("- d, ERROR_BITS)", "- d, ERROR_BITS - 1)"),
    "unlimited_delay_step": ("correction(error, gain_delay), 48)", "((error << 8) >> gain_delay), 48)"),
    "history_order": ("m16 = self.history[self.j]\n        self.history[self.j] = m\n",
                      "self.history[self.j] = m\n        m16 = self.history[self.j]\n"),
    "history_index": ("(self.j + 1) % HISTORY_WORDS", "(self.j + 1) % (HISTORY_WORDS - 1)"),
    "overflow_join": ("joined = time == back", "joined = False"),
    "overflow_unheld": ("            held = True\n", "            events.append(time)\n"),
    "discard_restart": ("remaining = discard\n", "remaining = remaining or discard\n"),
    "no_catch_up": ("caught = fetch < keep\n", "caught = False\n"),
    "give_up_point": ("fetch = keep + need\n", "fetch = keep\n"),
}


def load_model(mutant=None):
    source = MODEL_PATH.read_text()
    if mutant:
        if mutant not in MUTANTS:
            raise SystemExit(f"unknown mutant {mutant}")
        original, replacement = MUTANTS[mutant]
        if source.count(original) != 1:
            raise SystemExit(f"mutant {mutant}: text not found exactly once in the model")
        source = source.replace(original, replacement)
    spec = importlib.util.spec_from_loader("twb_model", loader=None)
    module = importlib.util.module_from_spec(spec)
    exec(compile(source, str(MODEL_PATH), "exec"), module.__dict__)
    return module


model = None
CHECKS = []


def check(name):
    def register(function):
        CHECKS.append((name, function))
        return function
    return register


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def random_sample(generator):
    return generator.randint(-32768, 32767)


# Farrow checks

@check("farrow_mu_zero")
def check_mu_zero(generator):
    cases = [(-32768, -32768, -32768, -32768), (32767, -32768, 32767, -32768), (0, 32767, 0, 0)]
    cases += [tuple(random_sample(generator) for _ in range(4)) for _ in range(2000)]
    for a, b, c, d in cases:
        y = model.farrow(a, b, c, d, 0)
        expect(y == b, f"taps {a} {b} {c} {d}, mu 0: y {y}, expected {b}")
    return len(cases)


@check("farrow_constant")
def check_constant(generator):
    levels = [-32768, -1, 0, 1, 32767] + [random_sample(generator) for _ in range(200)]
    count = 0
    for level in levels:
        for mu in [0, 1, 32768, 65535] + [generator.randrange(65536) for _ in range(10)]:
            y = model.farrow(level, level, level, level, mu)
            expect(y == level, f"constant {level}, mu {mu}: y {y}")
            count += 1
    return count


@check("farrow_ramp")
def check_ramp(generator):
    count = 0
    worst = 0.0
    for _ in range(3000):
        slope = generator.randint(-10922, 10922)
        low = -32768 - min(-slope, 0, 2 * slope)
        high = 32767 - max(-slope, 0, 2 * slope)
        b = generator.randint(low, high)
        taps = [b - slope, b, b + slope, b + 2 * slope]
        mu = generator.randrange(65536)
        y = model.farrow(*taps, mu)
        exact = b + slope * mu / 65536
        worst = max(worst, abs(y - exact))
        expect(abs(y - exact) <= 1.0, f"ramp {taps}, mu {mu}: y {y}, line {exact:.3f}")
        count += 1
    print(f"    worst ramp error {worst:.3f} LSB")
    return count


@check("farrow_cubic")
def check_cubic(generator):
    count = 0
    worst = 0.0
    while count < 3000:
        coefficients = [generator.uniform(-8000, 8000) for _ in range(4)]

        def polynomial(t):
            return sum(value * t ** power for power, value in enumerate(coefficients))

        taps = [round(polynomial(t)) for t in (-1, 0, 1, 2)]
        if not all(-32768 <= tap <= 32767 for tap in taps):
            continue

        # The line through the rounded taps is the reference, so the
        # rounding of the taps themselves does not count as error.
        a, b, c, d = taps
        mu = generator.randrange(65536)
        t = mu / 65536
        exact = (b + t * (-2 * a - 3 * b + 6 * c - d) / 6 + t * t * (3 * a - 6 * b + 3 * c) / 6
                 + t ** 3 * (-a + 3 * b - 3 * c + d) / 6)
        if not -32768 <= exact <= 32767:
            continue
        y = model.farrow(a, b, c, d, mu)
        worst = max(worst, abs(y - exact))
        expect(abs(y - exact) <= 4.0, f"cubic {taps}, mu {mu}: y {y}, exact {exact:.3f}")
        count += 1
    print(f"    worst cubic error {worst:.3f} LSB")
    return count


# Rotator checks

@check("sine_table")
def check_table(generator):
    table = model.sine_table()
    expect(len(table) == 256, "table length")
    expect(table[0] == (32767, 0), f"word 0 is {table[0]}")
    expect(table[64] == (0, 32767), f"word 64 is {table[64]}")
    expect(table[128] == (-32767, 0), f"word 128 is {table[128]}")
    expect(table[192] == (0, -32767), f"word 192 is {table[192]}")
    expect(table[32] == (23170, 23170), f"word 32 is {table[32]}")
    for index in range(256):
        cosine, sine = table[index]
        expect(table[(index + 64) % 256] == (-sine, cosine), f"quarter-turn symmetry at {index}")

    # Keep every entry far from a rounding tie, so that another math
    # library gives the same table.
    for index in range(256):
        angle = 2 * math.pi * index / 256
        for value in (32767 * math.cos(angle), 32767 * math.sin(angle)):
            expect(abs(value % 1 - 0.5) > 1e-6, f"word {index} lies on a rounding tie")
    return 256


@check("rotate_quarter_turn")
def check_quarter_turn(generator):
    cosine, sine = model.sine_table()[64]
    cases = [(32767, -32768), (-32768, 32767), (0, 0), (1, -1)]
    cases += [(random_sample(generator), random_sample(generator)) for _ in range(2000)]
    for i, q in cases:
        i_out, q_out = model.rotate(i, q, cosine, sine)
        expect(abs(i_out - min(32767, -q)) <= 1 and abs(q_out - i) <= 1,
               f"({i}, {q}) by index 64: ({i_out}, {q_out})")
    return len(cases)


# Accumulator and ring checks

@check("accumulator_wrap")
def check_wrap(generator):
    step = 1 << 23
    cases = [
        ((671, 100, 0, 0), (0, 100)),
        ((671, step - 1, 0, 1), (0, step - 2)),
        ((0, 0, 2 * step, 0), (671, 0)),
        ((0, 5, step, 0), (0, 5)),
        ((670, 0, -step, 0), (0, 0)),
        ((10, 0, 0, 64 << 16), (10, 1 << 22)),
        ((0, 0, 2 ** 31 - 1, 1 << 22), (416, 1 + (1 << 22))),
        ((671, step - 1, -2 ** 31, -(1 << 22)), (257, (1 << 22) - 1)),
    ]
    for arguments, expected in cases:
        result = model.advance_ring(*arguments)
        expect(result == expected, f"advance {arguments}: {result}, expected {expected}")

    # compare the ring form with the unwrapped position
    position = model.start_position(1000, 0, 3 << 16)
    ring = model.ring_position(position)
    for _ in range(20000):
        drift = generator.choice([0, 1, -1, generator.randint(-2 ** 31, 2 ** 31 - 1), generator.randint(-5000, 5000)])
        corr = generator.randint(-(1 << 22), 1 << 22)
        position = model.advance_position(position, drift, corr)
        ring = model.advance_ring(*ring, drift, corr)
        expect(ring == model.ring_position(position), f"ring form {ring} left position {position}")
    return len(cases) + 20000


@check("ring_layout")
def check_layout(generator):
    # sample, carrier, word, ring index, bank, row
    cases = [
        (0, 0, 0, 0, 0, 0),
        (17, 3, 8, 8, 3, 127),
        (671, 11, 335, 335, 2, 503),
        (672, 5, 336, 0, 5, 210),
        (131072, 2, 0, 16, 2, 86),
        (131074, 7, 1, 17, 0, 296),
        (-1, 0, 65535, 335, 7, 41),
    ]
    for sample, carrier, word, index, bank, row in cases:
        result = (model.word_number(sample), model.ring_index(sample),
                  model.bank(model.ring_index(sample), carrier), model.row(model.ring_index(sample), carrier))
        expect(result == (word, index, bank, row), f"sample {sample} carrier {carrier}: {result}")

    # check that eight consecutive words cover every bank
    for carrier in range(12):
        for start in range(336):
            banks = {model.bank((start + offset) % 336, carrier) for offset in range(8)}
            expect(len(banks) == 8, f"carrier {carrier} words from {start} miss a bank")
            expect(model.row(start, carrier) < 504, f"carrier {carrier} index {start} above row 503")
    return len(cases) + 12 * 336


# Tracking checks

@check("tracking_sequence")
def check_tracking(generator):
    # start the delay at the latency plus the 2,048 Tc margin
    tracker = model.Tracker(delay=3048 << 16, drift=0, doppler=7)
    gains = dict(gain_delay=4, gain_drift=2, frame_log2=5, doppler_gain=-300)

    # hold the latency for sixteen headers
    for header in range(16):
        m16, error = tracker.header(1000, **gains)
        expect(m16 == 0 and error == 0, f"header {header}: m16 {m16}, e {error}")
        expect((tracker.d, tracker.s, tracker.f, tracker.h) == (3048 << 16, 0, 0, header + 1),
               f"header {header}: state {tracker.d} {tracker.s} {tracker.f} {tracker.h}")

    # step the latency by 64 Tc once h is 16
    m16, error = tracker.header(1064, **gains)
    expect((m16, error) == (1000, 16384), f"header 16: m16 {m16}, e {error}")
    expect((tracker.d, tracker.s, tracker.f, tracker.h) == (200081408, 2048, -10, 16),
           f"header 16: state {tracker.d} {tracker.s} {tracker.f} {tracker.h}")

    # step down below the estimate
    m16, error = tracker.header(999, **gains)
    expect((m16, error) == (1000, -1536), f"header 17: m16 {m16}, e {error}")
    expect((tracker.d, tracker.s, tracker.f, tracker.h) == (200104960, 1504, -7, 16),
           f"header 17: state {tracker.d} {tracker.s} {tracker.f} {tracker.h}")
    return 18


@check("tracking_history")
def check_history(generator):
    gains = dict(gain_delay=3, gain_drift=1, frame_log2=4, doppler_gain=5)
    latencies = [generator.randint(-50000, 50000) for _ in range(40)]
    tracker = model.Tracker(delay=0, drift=0, doppler=0)
    for header, m in enumerate(latencies):
        expect(tracker.j == header % 16, f"header {header}: j {tracker.j}")
        m16, _ = tracker.header(m, **gains)
        expected = latencies[header - 16] if header >= 16 else 0
        expect(m16 == expected, f"header {header}: m16 {m16}, expected {expected}")

    # An enable starts the index and the history again.
    tracker = model.Tracker(delay=0, drift=0, doppler=0)
    expect(tracker.j == 0 and tracker.history == [0] * 16, "enable leaves old history")
    return 41


@check("tracking_error")
def check_error(generator):
    cases = [
        # d, m, e
        (2048 << 16, 0, 0),
        (0, -2048, 0),
        (0, 0, 2048 << 8),
        (0, 2 ** 31 - 1, 2 ** 31 - 1),
        (2 ** 47 - 1, -2 ** 31, -2 ** 31),
        # The difference needs 50 bits at the top end and saturates there
        (-2 ** 47 + 2 ** 27 - 2 ** 16 + 1, 2 ** 31 - 1, 2 ** 31 - 1),
        (-2 ** 47 + 2 ** 27 - 2 ** 16, 2 ** 31 - 1, 2 ** 31 - 1),
        (-2 ** 47, 2 ** 31 - 1, 2 ** 31 - 1),
    ]
    for d, m, expected in cases:
        error = model.tracking_update(d, 0, 0, 0, m, 0, 0, 0, 0, 0)[4]
        expect(error == expected, f"d {d}, m {m}: e {error}, expected {expected}")

    # saturate the latency
    expect(model.arrival_latency(0, 1 << 40) == -2 ** 31, "latency saturation")
    expect(model.arrival_latency(5, 2) == 3, "latency")

    # limit the correction to plus or minus 2^22, both ends included
    limits = [(16384, 1 << 22), (16385, 1 << 22), (2 ** 31 - 1, 1 << 22), (-16384, -(1 << 22)),
              (-2 ** 31, -(1 << 22)), (16383, (1 << 22) - 256)]
    for error, expected in limits:
        corr = model.correction(error, 0)
        expect(corr == expected, f"e {error}: CORR {corr}, expected {expected}")
    for corr in (1 << 22, -(1 << 22)):
        model.advance_position(0, 0, corr)
    for corr in ((1 << 22) + 1, -(1 << 22) - 1):
        try:
            model.advance_position(0, 0, corr)
        except ValueError:
            continue
        raise AssertionError(f"CORR {corr} was accepted")
    return len(cases) + len(limits) + 6


@check("tracking_closed_loop")
def check_closed_loop(generator):
    gains = dict(gain_delay=2, gain_drift=6, frame_log2=6, doppler_gain=0)
    frame = 1 << gains["frame_log2"]
    lead = 1024

    # start DELAY 3,000 Tc below the loop's target
    latency = 8600
    delay = latency + model.TRACKING_MARGIN - 3000
    base = 0
    start = delay + 4096
    position = model.start_position(start, base, 0) - (delay << 16)
    tracker = model.Tracker(delay=delay << 16, drift=0, doppler=0)

    sample = 0
    for header in range(60):
        m = latency + generator.randint(-30, 30)
        _, error = tracker.header(m, **gains)

        # issue one frame, the first sample with the correction
        corr = model.correction(error, gains["gain_delay"])
        for _ in range(frame):
            position = model.advance_position(position, tracker.s, corr)
            corr = 0
            sample += 1
        pipeline = ((start + model.SAMPLE_PERIOD_TC * sample - base) << 16) - position

        expect(pipeline == tracker.d, f"header {header}: pipeline delay {pipeline / 65536:.1f} Tc, "
                                      f"d {tracker.d / 65536:.1f} Tc")

        # The 3,000 Tc error takes about 45 headers at 64 Tc each.
        if header >= 40:
            expect(pipeline >= (m + lead) << 16,
                   f"header {header}: pipeline delay {pipeline / 65536:.1f} Tc fetches before the write")
        target = (m + model.TRACKING_MARGIN) << 16
        if header >= 50:
            expect(abs(tracker.d - target) < 100 << 16,
                   f"header {header}: d {tracker.d / 65536:.1f} Tc, target {target / 65536:.1f} Tc")
    return 60


# Carrier checks

@check("carrier_open_loop")
def check_carrier(generator):
    table = model.sine_table()
    samples = [(random_sample(generator), random_sample(generator)) for _ in range(200)]

    # A whole-sample delay gives the input itself, scaled by table word 0.
    outputs = model.carrier_outputs(samples, start=5000, base=2048, delay=(2952 - 20 * 128) << 16,
                                    drift=0, doppler=0, table=table, count=100)
    for k, (release, i, q, underrun) in enumerate(outputs):
        expected = model.rotate(*samples[20 + k], *table[0])
        expect(release == 5000 + 128 * k, f"sample {k} released at {release}")
        expect(not underrun and (i, q) == expected, f"sample {k}: ({i}, {q}), expected {expected}")

    # A half-sample delay with one missing word and a Doppler step.
    samples[60] = None
    outputs = model.carrier_outputs(samples, start=10 * 128, base=0, delay=64 << 16,
                                    drift=0, doppler=1 << 24, table=table, count=100)
    underruns = [k for k, output in enumerate(outputs) if output[3]]
    expect(underruns == [49, 50, 51, 52, 53], f"underruns at {underruns}")
    expect(outputs[49][1:3] == (0, 0), "underrun sample is not zero")
    for k in (0, 30, 70):
        taps = samples[k + 8:k + 12]
        i = model.farrow(*(tap[0] for tap in taps), 32768)
        q = model.farrow(*(tap[1] for tap in taps), 32768)
        expected = model.rotate(i, q, *table[k])
        expect(outputs[k][1:3] == expected, f"sample {k}: {outputs[k][1:3]}, expected {expected}")

    # accept an enable at both ends of [128, 672 x 128) Tc
    for start, base, delay, expected in ((128, 0, 0, 128 << 16), (1280, 1024, 128 << 16, 128 << 16),
                                          (672 * 128, 0, 1, (672 * 128 << 16) - 1)):
        position = model.start_position(start, base, delay)
        expect(position == expected, f"start {start} base {base} delay {delay}: T(0) {position}")

    # refuse an enable outside it
    for start, base, delay in ((100, 200, 0), (672 * 128, 0, 0), (0, 0, 1), (127, 0, 0), (128, 0, 1),
                               (1280, 1024, (128 << 16) + 1)):
        try:
            model.start_position(start, base, delay)
        except ValueError:
            continue
        raise AssertionError(f"start {start} base {base} delay {delay} was accepted")
    return 109


# Elastic-buffer overflow checks

@check("overflow_merge")
def check_overflow_merge(generator):
    round_trip = 6
    cases = 0

    # count a lone overflow as one event
    for time in (0, 17, 250):
        events = model.overflow_events([time], round_trip)
        expect(events == [time], f"one overflow at {time} gave events {events}")
        cases += 1

    # count exactly two for two or more within one round trip
    for _ in range(200):
        first = generator.randint(0, 1000)
        count = generator.randint(2, 8)
        drops = [first] + [first + generator.randint(1, round_trip - 1) for _ in range(count - 1)]
        events = model.overflow_events(drops, round_trip)
        expect(events == [first, first + round_trip], f"overflows at {drops} gave events {events}")
        cases += 1

    # send an overflow of the acknowledge's cycle with the held ones
    events = model.overflow_events([0, 3, round_trip], round_trip)
    expect(events == [0, round_trip], f"overflow at the return cycle gave events {events}")

    # give steady overflows one event per round trip
    events = model.overflow_events(range(3 * round_trip), round_trip)
    expect(events == [0, round_trip, 2 * round_trip, 3 * round_trip], f"steady overflows gave events {events}")

    # count overflows a round trip apart one event each
    events = model.overflow_events([0, round_trip, 3 * round_trip + 1], round_trip)
    expect(events == [0, round_trip, 3 * round_trip + 1], f"spaced overflows gave events {events}")
    return cases + 3


@check("overflow_discard")
def check_overflow_discard(generator):
    cases = 0
    for drops in range(1, 6):
        for gap in range(1, 9):
            # stop the core with words 0 to 15 in the buffer, then drop
            dropped = list(range(16, 16 + drops))
            events = [2, 2 + gap] if drops > 1 else [2]

            # pop one word a cycle after the restart, old words first
            pops = list(range(3, 60))
            kept = model.kept_pops(pops, events)
            words = {cycle: 16 + drops + (cycle - 3 - 16) for cycle in pops}
            kept_words = [words[cycle] for cycle in kept]
            expect(all(word > dropped[-1] for word in kept_words),
                   f"{drops} drops, events {gap} apart: kept words {kept_words[:4]}")

            # discard 16 pops after the second event, which restarts the count
            expect(kept[0] == events[-1] + model.DISCARD_POPS + 1,
                   f"{drops} drops, events {gap} apart: first kept pop at {kept[0]}")
            cases += 1
    return cases


# Catch-up checks

@check("fetch_catch_up")
def check_catch_up(generator):
    sample = 1 << model.FRACTION_BITS
    cases = 0

    # never catch up when the taps advance five samples or less
    for _ in range(300):
        step = generator.randint(sample // 2, 5 * sample)
        position = generator.randint(200 * sample, 201 * sample)
        trace, _ = model.fetch_trace(position, step, 40, generator.randint(0, 3))
        expect(not any(caught for _, caught in trace), f"step {step / sample:.3f} caught up")
        cases += 1

    # catch up from six samples on, and from eight on fetch no word between two samples' taps
    caught_any = False
    for _ in range(300):
        step = generator.randint(6 * sample, 40 * sample)
        position = generator.randint(200 * sample, 201 * sample)
        trace, fetched = model.fetch_trace(position, step, 40, 1)
        caught_any = caught_any or any(caught for _, caught in trace)
        needed = set()
        for k in range(41):
            keep, need = model.tap_words(position + k * step)
            needed.update(range(keep, keep + need))
        first = model.tap_words(position)[0]
        extra = sorted(word for word in fetched - needed if word >= first + model.CACHE_WORDS)
        expect(step < 8 * sample or not extra, f"step {step / sample:.3f} fetched words {extra[:4]} that no sample needs")
        cases += 1
    expect(caught_any, "no step of six samples or more caught up")

    # leave every sample after the first short with one word between releases, as the pipeline fetches
    for step in (6 * sample, 13 * sample // 2, 29 * sample // 4, 12 * sample + 12345):
        for start in range(200, 208):
            trace, _ = model.fetch_trace(start * sample + 4321, step, 30, 1)
            found = [k for k, (underrun, _) in enumerate(trace) if k >= 2 and not underrun]
            expect(not found, f"step {step / sample:.3f} from {start}: samples {found[:4]} found their taps")
            cases += 1

    # find every tap at the same steps with three words between releases
    for step in (6 * sample, 13 * sample // 2):
        trace, _ = model.fetch_trace(300 * sample, step, 30, 3)
        expect(not any(underrun for underrun, _ in trace), f"step {step / sample:.3f} short with three reads")
        cases += 1
    return cases


def run_checks(mutant):
    global model
    model = load_model(mutant)
    if mutant:
        print(f"model with mutant {mutant}")
    failed = []
    for name, function in CHECKS:
        generator = random.Random(name)
        try:
            count = function(generator)
        except (AssertionError, ValueError, IndexError, TypeError) as problem:
            print(f"FAIL {name}: {problem}")
            failed.append(name)
            continue
        print(f"ok   {name} ({count} cases)")
    print(f"{len(CHECKS) - len(failed)} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


def run_mutants():
    caught = {name: [] for name, _ in CHECKS}
    survivors = []
    for mutant in MUTANTS:
        environment = dict(os.environ, TWB_MODEL_MUTANT=mutant)
        result = subprocess.run([sys.executable, __file__], env=environment, capture_output=True, text=True)
        failed = re.findall(r"^FAIL (\w+):", result.stdout, re.MULTILINE)
        if result.returncode == 0 or not failed:
            survivors.append(mutant)
            print(f"SURVIVED {mutant}")
            continue
        for name in failed:
            caught[name].append(mutant)
        print(f"killed   {mutant} by {' '.join(failed)}")

    # every check must fail for some mutant
    blind = [name for name, mutants in caught.items() if not mutants]
    for name in blind:
        print(f"FAIL check {name} failed for no mutant")
    print(f"{len(MUTANTS) - len(survivors)} of {len(MUTANTS)} mutants killed, "
          f"{len(caught) - len(blind)} of {len(caught)} checks seen failing")
    return 1 if survivors or blind else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--mutants"]:
        sys.exit(run_mutants())
    sys.exit(run_checks(os.environ.get("TWB_MODEL_MUTANT")))
