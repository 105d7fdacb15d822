# Inveraray-TWB reference model

import math

RING_SAMPLES = 672
RING_WORDS = 336
BANKS = 8
ROWS_PER_CARRIER = 42
WORD_NUMBER_MODULUS = 1 << 16

# Positions are in 2^-16 Tc, so one sample period (128 Tc) is 2^23.
FRACTION_BITS = 23
FRACTION_MASK = (1 << FRACTION_BITS) - 1
SAMPLE_PERIOD_TC = 128
SAMPLE_STEP = SAMPLE_PERIOD_TC << 16
CORRECTION_LIMIT = 64 << 16

TABLE_WORDS = 256
TABLE_SCALE = 32767
PHASE_MASK = (1 << 32) - 1
TIME_MASK = (1 << 64) - 1

HISTORY_WORDS = 16
TRACKING_MARGIN = 2048
ERROR_BITS = 50

DISCARD_POPS = 16
CACHE_WORDS = 4


# Fixed-width arithmetic

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def require_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{name} = {value} is not a {bits}-bit signed value")


def require_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value} is not a {bits}-bit unsigned value")


# Cubic Farrow filter

def farrow(a, b, c, d, mu):
    for name, value in (("a", a), ("b", b), ("c", c), ("d", d)):
        require_signed(value, 16, name)
    require_unsigned(mu, 16, "mu")

    # sum the taps
    d1 = wrap(-2 * a - 3 * b + 6 * c - d, 20)
    d2 = wrap(3 * a - 6 * b + 3 * c, 20)
    d3 = wrap(-a + 3 * b - 3 * c + d, 20)

    # form the powers of mu
    m2 = (mu * mu) >> 16
    m3 = (m2 * mu) >> 16

    # weight and add
    p1 = (d1 * mu) >> 16
    p2 = (d2 * m2) >> 16
    p3 = (d3 * m3) >> 16
    total = p1 + p2 + p3

    # divide by six and round
    y = b + ((total * 10923 + 32768) >> 16)
    return saturate(y, 16)


# Phase rotator

def sine_table():
    table = []
    for index in range(TABLE_WORDS):
        angle = 2 * math.pi * index / TABLE_WORDS
        cosine = round(TABLE_SCALE * math.cos(angle))
        sine = round(TABLE_SCALE * math.sin(angle))
        table.append((cosine, sine))
    return table


def phase_index(phase):
    return (phase >> 24) & 0xFF


def advance_phase(phase, doppler):
    require_signed(doppler, 32, "DOPPLER")
    return (phase + doppler) & PHASE_MASK


def rotate(i, q, cosine, sine):
    for name, value in (("I", i), ("Q", q), ("cos", cosine), ("sin", sine)):
        require_signed(value, 16, name)

    # The sums are kept at full width. With table words of -32768 they
    # need 33 bits before the shift.
    i_out = saturate((i * cosine - q * sine + (1 << 14)) >> 15, 16)
    q_out = saturate((i * sine + q * cosine + (1 << 14)) >> 15, 16)
    return i_out, q_out


# Position accumulator

def start_position(start, base, delay):
    require_unsigned(start, 64, "START")
    require_unsigned(base, 64, "BASE")
    require_unsigned(delay, 48, "DELAY")
    position = ((start - base) << 16) - delay
    if not SAMPLE_STEP <= position < RING_SAMPLES * SAMPLE_STEP:
        raise ValueError("enable refused: START - DELAY - BASE lies outside [128, 672 x 128) Tc")
    return position


def advance_position(position, drift, correction):
    require_signed(drift, 32, "DRIFT")
    if abs(correction) > CORRECTION_LIMIT:
        raise ValueError(f"CORR = {correction} exceeds 64 Tc")
    return position + SAMPLE_STEP - drift - correction


def ring_position(position):
    return (position >> FRACTION_BITS) % RING_SAMPLES, position & FRACTION_MASK


def advance_ring(ring_sample, fraction, drift, correction):
    require_unsigned(fraction, FRACTION_BITS, "F")
    if not 0 <= ring_sample < RING_SAMPLES:
        raise ValueError(f"N = {ring_sample} lies outside the ring")
    total = (ring_sample << FRACTION_BITS) + fraction
    total = advance_position(total, drift, correction)
    ring_sample = total >> FRACTION_BITS
    fraction = total & FRACTION_MASK

    # A step is at most 258 samples either way, so one wrap is enough.
    if ring_sample >= RING_SAMPLES:
        ring_sample -= RING_SAMPLES
    elif ring_sample < 0:
        ring_sample += RING_SAMPLES
    return ring_sample, fraction


def sample_number(position):
    return position >> FRACTION_BITS


def fractional_delay(position):
    return (position & FRACTION_MASK) >> 7


# Ring layout

def word_number(sample):
    return (sample >> 1) % WORD_NUMBER_MODULUS


def ring_index(sample):
    return (sample >> 1) % RING_WORDS


def bank(index, carrier):
    return (index + carrier) % BANKS


def row(index, carrier):
    return ROWS_PER_CARRIER * carrier + index // 8


# Elastic-buffer overflow events

def overflow_events(drops, round_trip):
    events = []
    back = None
    held = False
    for time in sorted(set(drops)):
        # send the held overflows when the acknowledge is back
        if held and time >= back:
            events.append(back)
            joined = time == back
            back += round_trip
            held = False
            if joined:
                continue

        if back is None or time >= back:
            events.append(time)
            back = time + round_trip
        else:
            held = True
    if held:
        events.append(back)
    return events


def kept_pops(pops, events, discard=DISCARD_POPS):
    pops = set(pops)
    events = set(events)
    remaining = 0
    kept = []
    for cycle in sorted(pops | events):
        if cycle in events:
            remaining = discard
        elif remaining:
            remaining -= 1
        else:
            kept.append(cycle)
    return kept


# Fetch pointer

def tap_words(position):
    oldest = sample_number(position) - 1
    return oldest >> 1, 3 if oldest & 1 else 2


def fetch_trace(position, step, count, reads_between, fetch=None):
    keep, need = tap_words(position)
    if fetch is None:
        fetch = keep + CACHE_WORDS
    cached = set(range(max(keep, fetch - CACHE_WORDS), fetch))
    fetched = set(cached)
    trace = []
    for _ in range(count):
        # fetch in order while the cache has room
        for _ in range(reads_between):
            if fetch >= keep + CACHE_WORDS:
                break
            cached.add(fetch)
            fetched.add(fetch)
            fetch += 1

        # issue, giving up missing taps
        ready = fetch - keep <= CACHE_WORDS and all(word in cached for word in range(keep, keep + need))
        if not ready:
            fetch = keep + need
            cached = set()
        position += step
        keep, need = tap_words(position)

        # catch up when the taps passed FP
        caught = fetch < keep
        if caught:
            fetch = keep
            cached = set()
        cached = {word for word in cached if word >= keep}
        trace.append((not ready, caught))
    return trace, fetched


# Tracking loop

def arrival_latency(air_time, header_time):
    require_unsigned(air_time, 64, "A")
    require_unsigned(header_time, 64, "H")
    return saturate(wrap(air_time - header_time, 64), 32)


def correction(error, gain_delay):
    return max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, (error << 8) >> gain_delay))


def tracking_update(d, s, f, h, m, m16, gain_delay, gain_drift, frame_log2, doppler_gain):
    require_signed(d, 48, "d")
    require_signed(s, 32, "s")
    require_signed(f, 32, "f")
    require_signed(m, 32, "m")
    require_signed(m16, 32, "m16")
    require_signed(doppler_gain, 16, "DOPPLER_GAIN")
    for name, value in (("GD", gain_delay), ("GS", gain_drift), ("L", frame_log2)):
        require_unsigned(value, 4, name)
    if not 0 <= h <= HISTORY_WORDS:
        raise ValueError(f"h = {h} lies outside 0 to 16")

    # form the exact difference
    difference = wrap(((m + TRACKING_MARGIN) << 16) - d, ERROR_BITS)
    error = saturate(difference >> 8, 32)

    # update the drift once the history is full
    if h == HISTORY_WORDS:
        measured = saturate(((m - m16) << 16) >> (4 + frame_log2), 32)
        s = saturate(s + ((measured - s) >> gain_drift), 32)

    # Advance d by the limited correction, which is the one the pipeline
    # applies, so that d matches the pipeline's delay.
    d = wrap(d + (s << frame_log2) + correction(error, gain_delay), 48)

    f = saturate((s * doppler_gain) >> 16, 32)
    h = min(h + 1, HISTORY_WORDS)
    return d, s, f, h, error


class Tracker:

    def __init__(self, delay, drift, doppler):
        require_unsigned(delay, 48, "DELAY")
        self.d = wrap(delay, 48)
        self.s = drift
        self.f = doppler
        self.h = 0
        self.history = [0] * HISTORY_WORDS
        self.j = 0

    def header(self, m, gain_delay, gain_drift, frame_log2, doppler_gain):
        require_unsigned(self.j, 4, "j")

        # read the old latency before storing the new one
        m16 = self.history[self.j]
        self.history[self.j] = m
        self.j = (self.j + 1) % HISTORY_WORDS
        self.d, self.s, self.f, self.h, error = tracking_update(
            self.d, self.s, self.f, self.h, m, m16,
            gain_delay, gain_drift, frame_log2, doppler_gain)
        return m16, error


# Carrier in open loop

def word_valid(samples, word):
    first = 2 * word
    if first < 0 or first + 1 >= len(samples):
        return False
    return samples[first] is not None and samples[first + 1] is not None


def carrier_outputs(samples, start, base, delay, drift, doppler, table, count):
    position = start_position(start, base, delay)
    phase = 0
    outputs = []
    for k in range(count):
        release = (start + SAMPLE_PERIOD_TC * k) & TIME_MASK
        first = sample_number(position) - 1
        mu = fractional_delay(position)
        cosine, sine = table[phase_index(phase)]

        # A tap from a word that is not valid makes the sample an underrun.
        underrun = not all(word_valid(samples, (first + offset) >> 1) for offset in range(4))
        if underrun:
            i, q = 0, 0
        else:
            taps = [samples[first + offset] for offset in range(4)]
            i = farrow(*(tap[0] for tap in taps), mu)
            q = farrow(*(tap[1] for tap in taps), mu)
        i_out, q_out = rotate(i, q, cosine, sine)
        outputs.append((release, i_out, q_out, underrun))

        position = advance_position(position, drift, 0)
        phase = advance_phase(phase, doppler)
    return outputs
