# ----------------------------------------------------------------------------
# test_rre_model.py : self-tests of the rre reference model
# ----------------------------------------------------------------------------

import math
import random
from fractions import Fraction

import rre_model as rm
from rre_model import RreModel

FULL_GAIN = 0xFFFF
UNIT_GC   = 2047
MASK_ALL  = 0xFFFF


# ----------------------------------------------------------------------------
# Bench helpers
# ----------------------------------------------------------------------------

def sine_signal(amplitude, period, phase=0.0):
    def sample(n):
        angle = 2 * math.pi * n / period + phase
        return (round(amplitude * math.sin(angle)),
                round(amplitude * math.cos(angle)))
    return sample


def program(model, buffer, channel, **terms):
    for i, word in enumerate(rm.channel_words(**terms)):
        model.write(rm.param_address(buffer, channel, i), word)


class Upstream:
    """Streams every listed channel in lockstep, one sample index at a time."""

    def __init__(self, model, signals):
        self.model = model
        self.signals = signals
        self.next_index = 0

    def push_to(self, count):
        while self.next_index < count:
            for channel, signal in self.signals.items():
                self.model.push_sample(channel, *signal(self.next_index))
            self.next_index += 1


def render(model, upstream, frames):
    """Render frames, keeping the stream four samples ahead of the frame."""
    outputs = []
    for _ in range(frames):
        upstream.push_to(model.frame_count + 4)
        out = model.render_frame()
        assert out is not None
        outputs.append(out)
    return outputs


def start_epoch(model, upstream, word, swap=True):
    """Accept word in the next frame and render up to the last load."""
    if swap:
        model.write(rm.CTRL, 3)
    assert model.feedback(word)
    last = model.load_frame(model.channels - 1)
    render(model, upstream, last + 1 - model.frame_count)
    assert not model.engine_busy


def lagrange_weights(mu):
    nodes = (-1, 0, 1, 2)
    weights = []
    for j in nodes:
        weight = Fraction(1)
        for i in nodes:
            if i != j:
                weight *= Fraction(mu - i) / (j - i)
        weights.append(weight)
    return weights


def lagrange_derivative_sum():
    """Largest sum of |l_j'(mu)| over mu in [0, 1]."""
    nodes = (-1, 0, 1, 2)
    best = 0.0
    for step in range(1001):
        mu = step / 1000
        total = 0.0
        for j in nodes:
            derivative = 0.0
            for skip in nodes:
                if skip == j:
                    continue
                product = 1.0 / (j - skip)
                for i in nodes:
                    if i not in (j, skip):
                        product *= (mu - i) / (j - i)
                derivative += product
            total += abs(derivative)
        best = max(best, total)
    return best * 1.001


def interpolation_bound(amplitude, omega, exact_taps=False):
    """Error bound, in input LSBs, of one channel's output against the truth.

    With exact_taps the truth is the Lagrange value of the quantized taps,
    otherwise it is the analytic sine.
    """
    horner = (0.5 + 2 ** -4) / 6
    delay = (2 ** -13 + 2 ** -22) * 128 * lagrange_derivative_sum()
    output = 0.5 * 256 / (6 * UNIT_GC)
    bound = horner + delay + output
    if not exact_taps:
        remainder = amplitude * omega ** 4 / 24 * 9 / 16
        quantization = 0.5 * 1.25
        bound += remainder + quantization
    return bound


# ----------------------------------------------------------------------------
# Arithmetic units
# ----------------------------------------------------------------------------

def test_rhe_examples():
    assert rm.rhe(5, 1) == 2
    assert rm.rhe(7, 1) == 4
    assert rm.rhe(-5, 1) == -2
    assert rm.rhe(-3, 1) == -2
    assert rm.rhe(6, 2) == 2
    assert rm.rhe(10, 2) == 2
    assert rm.rhe(11, 2) == 3
    assert rm.rhe(-10, 2) == -2
    assert rm.rhe(-11, 2) == -3


def test_sine_table():
    table = rm.SINE_TABLE
    assert len(table) == 257
    assert table[0] == 0 and table[256] == 2047 and table[128] == 1447
    for i in range(257):
        value = 2047 * math.sin(2 * math.pi * i / 1024)
        assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6
        assert abs(table[i] - value) <= 0.5
    assert rm.sine_cosine(0) == (0, 2047)
    assert rm.sine_cosine(256) == (2047, 0)
    assert rm.sine_cosine(512) == (0, -2047)
    assert rm.sine_cosine(768) == (-2047, 0)
    assert rm.sine_cosine(100) == (table[100], table[156])
    assert rm.sine_cosine(900) == (-table[124], table[132])


def test_farrow_matches_lagrange():
    rng = random.Random(1)
    bound = Fraction(1, 2) + Fraction(1, 16)
    for _ in range(2000):
        taps = [rng.randint(-128, 127) for _ in range(4)]
        mu = rng.randint(0, 4095)
        exact = 6 * sum(w * x for w, x in zip(lagrange_weights(Fraction(mu, 4096)), taps))
        assert abs(rm.farrow(taps, mu) - exact) <= bound
        assert rm.farrow(taps, 0) == 6 * taps[1]
    assert rm.farrow((0, 100, 0, 0), 2048) == round(6 * 100 * Fraction(9, 16))


def test_full_scale_output():
    r_i, r_q, ph, gc, gs = rm.rotate(6 * 127, 0, 0, FULL_GAIN)
    assert (ph, gc, gs) == (0, 2047, 0)
    assert rm.output_sample(r_i) == 6093
    assert rm.output_sample(40 * r_i) == 32767
    assert rm.output_sample(-40 * r_i) == -32768


def test_delay_to_taps():
    assert rm.delay_to_taps(int(5.25 * 2 ** 36)) == (5.25 * 4096, 6, 3072)
    assert rm.delay_to_taps(int(5.75 * 2 ** 36)) == (5.75 * 4096, 6, 1024)
    assert rm.delay_to_taps(6 * 2 ** 36) == (6 * 4096, 6, 0)
    assert rm.delay_to_taps(-(2 ** 24)) == (-1, 0, 1)


# ----------------------------------------------------------------------------
# Pure delay of a sine
# ----------------------------------------------------------------------------

def delayed_sine_run(c0, c1, frames, channels=12):
    amplitude, period, phase = 100, 32, 0.3
    model = RreModel(channels)
    program(model, 1, 0, c0=c0, c1=c1, gain=FULL_GAIN)
    model.write(rm.CHAN_ENABLE, 1)
    model.write(rm.CTRL, 1)
    upstream = Upstream(model, {c: sine_signal(amplitude, period, phase)
                                for c in range(channels)})
    model.write(rm.REF_FRAME1, 1 + model.loop_latency)
    start_epoch(model, upstream, rm.pack_feedback())
    reference = model.read(rm.REF_FRAME1)
    render(model, upstream, 80)

    records = []
    omega = 2 * math.pi / period
    for _ in range(frames):
        k = model.frame_count
        upstream.push_to(k + 4)
        out_i, _ = model.render_frame()
        slot = model.last_slots[0]
        delay = Fraction(c0, 2 ** 24) + Fraction(c1, 2 ** 44) * (k - reference)
        truth = amplitude * math.sin(omega * float(k - delay) + phase)
        taps = [sine_signal(amplitude, period, phase)(n)[0]
                for n in range(k - slot.m - 1, k - slot.m + 3)]
        assert list(slot.taps_i) == taps
        mu_true = slot.m - delay
        exact = float(sum(w * x for w, x in zip(lagrange_weights(mu_true), taps)))
        value = out_i * 256 / (6 * UNIT_GC)
        records.append((k, slot.m, value - truth, value - exact))
    return records, interpolation_bound(amplitude, omega), \
        interpolation_bound(amplitude, omega, exact_taps=True)


def test_pure_delay_sine():
    # constant delays on both sides of the integer crossings
    for delay in (5.0, 5.25, 5.5, 5.75, 6.0, 5 + 1 / 4096, 6 - 1 / 4096, 0.0, 59.0):
        records, bound, tight = delayed_sine_run(int(delay * 2 ** 24), 0, 64)
        assert all(m == math.ceil(delay) for _, m, _, _ in records)
        assert max(abs(e) for _, _, e, _ in records) <= bound, delay
        assert max(abs(e) for _, _, _, e in records) <= tight, delay

    # sweeps through 6 upwards and 5 downwards
    rate = 2 ** 31 - 1
    for start, c1, crossing in ((5.97, rate, 6), (5.03, -rate, 5)):
        records, bound, tight = delayed_sine_run(int(start * 2 ** 24), c1, 500)
        offsets = [m for _, m, _, _ in records]
        assert offsets[0] != offsets[-1]
        assert crossing in offsets
        assert max(abs(e) for _, _, e, _ in records) <= bound
        assert max(abs(e) for _, _, _, e in records) <= tight
        for before, after in zip(records, records[1:]):
            if before[1] != after[1]:
                assert abs(after[2] - before[2]) <= 2 * bound
                assert abs(after[3] - before[3]) <= 2 * tight


# ----------------------------------------------------------------------------
# Engine and stepper trajectories
# ----------------------------------------------------------------------------

def nominal_delay(c, reference, frame):
    t = frame - reference
    return (Fraction(c[0], 2 ** 24) + Fraction(c[1], 2 ** 44) * t
            + Fraction(c[2], 2 ** 60) * t ** 2 + Fraction(c[3], 2 ** 76) * t ** 3)


def circular_distance(a, b):
    difference = (a - b) % 1
    return min(difference, 1 - difference)


def test_constant_delay_through_engine():
    model = RreModel(8)
    c0 = int(17.3 * 2 ** 24)
    program(model, 1, 3, c0=c0, gain=FULL_GAIN)
    model.write(rm.CTRL, 1)
    upstream = Upstream(model, {})
    model.write(rm.REF_FRAME1, 12345)
    start_epoch(model, upstream, rm.pack_feedback())
    for _ in range(300):
        assert model.states[3].d == [c0 << 12, 0, 0, 0]
        render(model, upstream, 1)
        assert model.last_slots[3].dq == rm.rhe(c0, 12)


def test_cubic_delay_through_engine():
    model = RreModel(12)
    coefficients = (int(20.3 * 2 ** 24), int(1e-4 * 2 ** 44),
                    int(-4e-10 * 2 ** 60), int(3e-15 * 2 ** 76))
    carrier = 100 * 2 ** 23 + 12345
    for channel in range(12):
        program(model, 1, channel, c0=coefficients[0], c1=coefficients[1],
                c2=coefficients[2], c3=coefficients[3], gain=FULL_GAIN)
    model.write(rm.CARRIER_K, carrier)
    model.write(rm.CTRL, 1)
    reference = 1 + model.loop_latency - 2000
    model.write(rm.REF_FRAME1, reference & rm.MASK32)
    upstream = Upstream(model, {})
    start_epoch(model, upstream, rm.pack_feedback())
    k_value = Fraction(carrier, 2 ** 23)
    for _ in range(3000):
        frame = model.frame_count
        delay = nominal_delay(coefficients, reference, frame)
        for channel in (0, 11):
            state = model.states[channel]
            assert abs(Fraction(state.d[0], 2 ** 36) - delay) < 2 ** -21
            phase = Fraction(state.p[0], 2 ** 32)
            assert circular_distance(phase, -k_value * delay) < 2 ** -16
        render(model, upstream, 1)
    assert model.read(rm.RANGE_FLAGS) == 0


def test_velocity_growth():
    model = RreModel(12)
    coefficients = (int(10 * 2 ** 24), int(0.5e-4 * 2 ** 44), int(1e-10 * 2 ** 60), 0)
    for channel in range(12):
        program(model, 1, channel, c0=coefficients[0], c1=coefficients[1],
                c2=coefficients[2], u=(2 ** 14, -(2 ** 13), 0), gain=FULL_GAIN)
    model.write(rm.CTRL, 1)
    model.write(rm.LOOP_LATENCY, 20)
    reference = -20000
    model.write(rm.REF_FRAME1, reference & rm.MASK32)
    upstream = Upstream(model, {})

    epochs = []

    def check_epoch(dv):
        start = model.frame_count + 1
        word = rm.pack_feedback(dv=dv, seq=len(epochs))
        epochs.append(word)
        start_epoch(model, upstream, word, swap=(start == 1))
        assert model.read(rm.RANGE_FLAGS) == 0
        v_dev = Fraction(-(2 ** 14 * dv[0] - 2 ** 13 * dv[1]), 2 ** 42)
        frame = model.frame_count
        nominal = nominal_delay(coefficients, reference, frame)
        nominal_rate = nominal_delay(coefficients, reference, frame + 1) - nominal
        for channel in range(12):
            shift = 20 + 3 * channel
            load = start + shift
            state = model.states[channel]
            expected = nominal + v_dev * (shift + frame - load)
            assert abs(Fraction(state.d[0], 2 ** 36) - expected) < 2 ** -24
            assert abs(Fraction(state.d[1], 2 ** 52) - nominal_rate - v_dev) < 2 ** -30

    check_epoch((200, -100, 0))
    render(model, upstream, 400)
    check_epoch((0, 0, 0))
    render(model, upstream, 1000)
    check_epoch((-300, 50, 0))
    assert model.read(rm.STATUS) & rm.STATUS_STALE


def test_buffer_reuse():
    model = RreModel(12)
    coefficients = (int(30.7 * 2 ** 24), int(-1.1e-4 * 2 ** 44),
                    int(4e-10 * 2 ** 60), int(-3e-15 * 2 ** 76))
    reference = -3000
    shifted_reference = 5000
    shifted = [
        nominal_delay(coefficients, reference, shifted_reference) * 2 ** 24,
        (Fraction(coefficients[1], 2 ** 44)
         + 2 * Fraction(coefficients[2], 2 ** 60) * (shifted_reference - reference)
         + 3 * Fraction(coefficients[3], 2 ** 76) * (shifted_reference - reference) ** 2) * 2 ** 44,
        (Fraction(coefficients[2], 2 ** 60)
         + 3 * Fraction(coefficients[3], 2 ** 76) * (shifted_reference - reference)) * 2 ** 60,
        coefficients[3],
    ]
    shifted = tuple(round(value) for value in shifted)
    for channel in range(12):
        program(model, 1, channel, c0=coefficients[0], c1=coefficients[1],
                c2=coefficients[2], c3=coefficients[3], gain=FULL_GAIN)
        program(model, 0, channel, c0=shifted[0], c1=shifted[1],
                c2=shifted[2], c3=shifted[3], gain=FULL_GAIN)
    carrier = 77 * 2 ** 23
    model.write(rm.CARRIER_K, carrier)
    model.write(rm.REF_FRAME1, reference & rm.MASK32)
    model.write(rm.REF_FRAME0, shifted_reference)
    model.write(rm.MISS_THRESH, 1)
    model.write(rm.CTRL, 1)
    upstream = Upstream(model, {})
    k_value = Fraction(carrier, 2 ** 23)

    schedule = {0: True, 150: False, 263: True, 301: False, 700: False}
    seq = 0
    previous = None
    for _ in range(1200):
        frame = model.frame_count
        if frame in schedule:
            if schedule[frame]:
                model.write(rm.CTRL, 3)
            assert model.feedback(rm.pack_feedback(seq=seq))
            seq += 1
        if model.read(rm.LOADED) == 0xFFF:
            delay = nominal_delay(coefficients, reference, frame)
            state = model.states[5]
            assert abs(Fraction(state.d[0], 2 ** 36) - delay) < 2 ** -21
            phase = Fraction(state.p[0], 2 ** 32)
            assert circular_distance(phase, -k_value * delay) < 2 ** -16
            current = Fraction(state.d[0], 2 ** 36)
            if previous is not None:
                assert abs(current - previous) < Fraction(12, 10 ** 5)
            previous = current
        render(model, upstream, 1)
    assert model.read(rm.MISS_FLAGS) == 0
    assert model.read(rm.RANGE_FLAGS) == 0
    status = model.read(rm.STATUS)
    assert status & rm.STATUS_STALE
    assert not status & rm.STATUS_SEQ_ERROR
    assert (status >> 1) & 1 == 0


# ----------------------------------------------------------------------------
# Range, hold and miss rules
# ----------------------------------------------------------------------------

def integer_delay_output(signals, delays, frame):
    total_i = 0
    total_q = 0
    for channel, delay in delays.items():
        n = frame - delay
        sample = signals[channel](n) if n >= 0 else (0, 0)
        total_i += 6 * sample[0] * UNIT_GC
        total_q += 6 * sample[1] * UNIT_GC
    return rm.output_sample(total_i), rm.output_sample(total_q)


def test_delay_range_edges():
    # Rounded delays 59 + 1/4096 and -2 would read taps outside the window.
    # Channel 2 is out of range and channel 3 in range, neither streamed.
    cases = ((0, True), (59 * 4096, True), (30 * 4096, True), (-1, False),
             (59 * 4096 + 1, False), (-8191, False), (-8192, False))
    for dq, in_range in cases:
        model = RreModel(16)
        signal = sine_signal(90, 37)
        program(model, 1, 0, c0=dq * 4096, gain=FULL_GAIN)
        program(model, 1, 1, c0=40 * 2 ** 24, gain=FULL_GAIN)
        program(model, 1, 2, c0=70 * 2 ** 24, gain=FULL_GAIN)
        model.write(rm.CHAN_ENABLE, 3)
        model.write(rm.CTRL, 1)
        upstream = Upstream(model, {c: signal for c in range(16) if c not in (2, 3)})
        start_epoch(model, upstream, rm.pack_feedback())
        model.write(rm.RANGE_FLAGS, 0xFFFF)
        model.write(rm.UNDERRUN_FLAGS, 0xFFFF)
        render(model, upstream, 80)
        for _ in range(40):
            k = model.frame_count
            upstream.push_to(k + 4)
            out = model.render_frame()
            if in_range:
                delays = {0: dq // 4096, 1: 40}
            else:
                delays = {1: 40}
            assert out == integer_delay_output({0: signal, 1: signal}, delays, k)
            assert model.last_slots[0].summed == in_range
            if not in_range:
                assert model.last_slots[0].taps_i == (0, 0, 0, 0)
        assert model.read(rm.RANGE_FLAGS) == (0b100 if in_range else 0b101)
        assert model.read(rm.UNDERRUN_FLAGS) == 0b1000


def test_shift_clamp_sets_range_flag():
    model = RreModel(8)
    for channel in (2, 3):
        program(model, 1, channel, c0=2 ** 24, c1=2 ** 20, gain=FULL_GAIN)
    model.write(rm.CTRL, 1)
    load_2 = 1 + 4 + 2 * 4
    model.write(rm.REF_FRAME1, load_2 + 32769)
    start_epoch(model, Upstream(model, {}), rm.pack_feedback())
    assert model.read(rm.RANGE_FLAGS) == 0b111
    frames = model.frame_count - load_2
    assert model.states[2].d[0] == 2 ** 36 + (frames - 32768) * 2 ** 12
    assert model.states[3].d[0] == 2 ** 36 + (frames - 4 - 32765) * 2 ** 12


def test_clamp_flag_set_at_engine_start():
    model = RreModel(8)
    for channel in range(8):
        program(model, 1, channel, c0=2 ** 24, gain=FULL_GAIN)
    model.write(rm.CTRL, 3)
    model.write(rm.REF_FRAME1, 1 + 4 + 3 * 4 + 32769)
    upstream = Upstream(model, {})
    assert model.feedback(rm.pack_feedback())

    # channels 0 to 3 clamp, each from frame f_c - E
    starts = [1 + 4 + c * 4 - 4 for c in range(8)]
    while model.frame_count <= starts[3]:
        render(model, upstream, 1)
        rendered = model.frame_count - 1
        expected = sum(1 << c for c in range(4) if rendered >= starts[c])
        assert model.read(rm.RANGE_FLAGS) == expected, rendered

    # cleared between engine start and load, and not set again by the load
    model.write(rm.RANGE_FLAGS, 0b1000)
    render(model, upstream, 4)
    assert model.read(rm.LOADED) == 0b1111
    assert model.read(rm.RANGE_FLAGS) == 0b0111
    render(model, upstream, 40)
    assert model.read(rm.RANGE_FLAGS) == 0b0111


def two_channel_setup(channels=8):
    model = RreModel(channels)
    signals = {0: sine_signal(60, 29), 1: sine_signal(50, 41, 1.0)}
    delays = {0: 3, 1: 5}
    for channel, delay in delays.items():
        program(model, 1, channel, c0=delay * 2 ** 24, gain=FULL_GAIN)
    return model, signals, delays, Upstream(model, signals)


def check_frames(model, upstream, signals, delays, frames):
    for _ in range(frames):
        k = model.frame_count
        assert render(model, upstream, 1)[0] == integer_delay_output(signals, delays, k)


def test_mask_change():
    model, signals, delays, upstream = two_channel_setup()
    model.write(rm.CHAN_ENABLE, 1)
    model.write(rm.CTRL, 3)
    assert model.feedback(rm.pack_feedback())

    # zero gain until the load frame, which already uses the new terms
    load = model.load_frame(0)
    check_frames(model, upstream, signals, {}, load)
    check_frames(model, upstream, signals, {0: 3}, 60)

    # channel 1 joins, then channel 0 leaves, while both stream
    model.write(rm.CHAN_ENABLE, 3)
    check_frames(model, upstream, signals, delays, 30)
    model.write(rm.CHAN_ENABLE, 2)
    check_frames(model, upstream, signals, {1: 5}, 30)
    model.write(rm.CHAN_ENABLE, 3)
    check_frames(model, upstream, signals, delays, 30)

    # channels 2 to 7 are neither enabled nor streamed
    assert model.read(rm.UNDERRUN_FLAGS) == 0xFC
    assert model.read(rm.RANGE_FLAGS) == 0
    assert model.write_count[0] == model.write_count[1] == model.frame_count + 3


def test_hold_recovery():
    model, signals, delays, upstream = two_channel_setup()
    model.write(rm.CHAN_ENABLE, 3)

    # start test
    upstream.push_to(2)
    model.write(rm.CTRL, 1)
    assert model.render_frame() is None
    assert model.read(rm.FRAME_COUNT) == 0 and model.read(rm.STATUS) & 1 == 0
    upstream.push_to(3)
    assert model.can_start()
    start_epoch(model, upstream, rm.pack_feedback())
    check_frames(model, upstream, signals, delays, 20)

    # long stall of the whole stream
    k = model.frame_count
    assert model.render_frame() == integer_delay_output(signals, delays, k)
    for _ in range(50):
        assert model.render_frame() is None
    assert model.read(rm.FRAME_COUNT) == k + 1
    state = model.states[0].copy()

    # one channel of the frame arrives, then the other
    model.push_sample(0, *signals[0](upstream.next_index))
    assert model.render_frame() is None
    assert model.states[0] == state
    model.push_sample(1, *signals[1](upstream.next_index))
    upstream.next_index += 1
    assert model.render_frame() == integer_delay_output(signals, delays, k + 1)
    check_frames(model, upstream, signals, delays, 20)

    # disable and enable
    model.write(rm.CTRL, 0)
    upstream.push_to(model.frame_count + 4)
    assert model.render_frame() is None
    assert model.read(rm.STATUS) & 1 == 0
    model.write(rm.CTRL, 1)
    check_frames(model, upstream, signals, delays, 20)
    assert model.read(rm.UNDERRUN_FLAGS) & 3 == 0


def test_epoch_takes_registers_at_start():
    model = RreModel(12)
    for channel in range(12):
        program(model, 1, channel, c0=2 ** 24, c1=2 ** 28, gain=FULL_GAIN)
        program(model, 0, channel, c0=3 * 2 ** 24, gain=FULL_GAIN)
    model.write(rm.CTRL, 1)
    upstream = Upstream(model, {})
    render(model, upstream, 5)

    # writes between acceptance and F are taken
    assert model.feedback(rm.pack_feedback(seq=1))
    render(model, upstream, 1)
    model.write(rm.CTRL, 3)
    model.write(rm.LOOP_LATENCY, 10)
    model.write(rm.CARRIER_K, 2 ** 23)
    model.write(rm.REF_FRAME1, 6 + 10)
    render(model, upstream, 1)

    # writes during the epoch act from the next one
    model.write(rm.LOOP_LATENCY, 20)
    model.write(rm.CARRIER_K, 0)
    model.write(rm.REF_FRAME1, 0)
    model.write(rm.CTRL, 3)
    assert model.load_frame(0) == 6 + 10
    render(model, upstream, 9)
    assert model.loaded == 0
    render(model, upstream, 1)
    assert model.loaded == 1
    assert model.states[0].d[0] == 2 ** 36 + 2 ** 20
    assert model.states[0].p[0] == -(2 ** 32 + 2 ** 16) & rm.MASK32
    render(model, upstream, 33)
    assert not model.engine_busy and model.read(rm.STATUS) >> 1 & 1 == 1

    # next epoch takes the swap and the new values
    assert model.feedback(rm.pack_feedback(seq=2))
    render(model, upstream, 2)
    assert model.read(rm.STATUS) >> 1 & 1 == 0
    assert model.load_frame(0) == model.frame_count + 19
    render(model, upstream, 20)
    assert model.states[0].d[0] == 3 * 2 ** 36 and model.states[0].p[0] == 0


def test_miss_flag():
    model = RreModel(16)
    forced = {3: 2 ** 14, 7: 2 ** 14, 9: -(2 ** 14), 12: 2 ** 13}
    for channel in range(16):
        program(model, 1, channel, c0=10 * 2 ** 24, u=(forced.get(channel, 0), 0, 0),
                gain=FULL_GAIN)
    model.write(rm.MISS_THRESH, 4096)
    model.write(rm.CTRL, 1)
    upstream = Upstream(model, {})

    # first epoch
    start_epoch(model, upstream, rm.pack_feedback(dp=(-128, 0, 0), seq=4))
    assert model.read(rm.LOADED) == 0xFFFF
    assert model.read(rm.MISS_FLAGS) == 0
    assert model.states[3].d[0] == (10 * 2 ** 24 << 12) + (2 ** 14 * 128 << 15)

    # back to nominal, so the 1-sample deviation is compared
    render(model, upstream, 50)
    start_epoch(model, upstream, rm.pack_feedback(seq=5), swap=False)
    assert model.read(rm.MISS_FLAGS) == 0
    model.write(rm.MISS_THRESH, 4095)
    start_epoch(model, upstream, rm.pack_feedback(dp=(-128, 0, 0), seq=6), swap=False)
    assert model.read(rm.MISS_FLAGS) == (1 << 3) | (1 << 7) | (1 << 9)
    model.write(rm.MISS_FLAGS, 1 << 7)
    assert model.read(rm.MISS_FLAGS) == (1 << 3) | (1 << 9)


def test_window_edges():
    # The lead limit keeps every tap of a channel in range above w_c - 64,
    # so the lower edge is checked on the tap reader alone.
    model = RreModel(8)
    model.history[0] = [(i, -i) for i in range(64)]
    cases = ((100, 35, True), (100, 36, False), (100, 99, False), (100, 100, True),
             (2, -1, False), (2, 0, False), (2, 1, False), (2, 2, True))
    for count, n, flagged in cases:
        model.write_count[0] = count
        model.underrun_flags = 0
        tap = model._read_tap(0, n)
        assert tap == ((0, 0) if flagged or n < 0 else (n % 64, -(n % 64)))
        assert model.read(rm.UNDERRUN_FLAGS) == int(flagged)


def test_underrun():
    model = RreModel(8)
    signal = sine_signal(70, 23)
    for channel in range(8):
        program(model, 1, channel, c0=(channel % 2) * 2 * 2 ** 24, gain=FULL_GAIN)
    model.write(rm.CHAN_ENABLE, 1)
    model.write(rm.CTRL, 1)
    upstream = Upstream(model, {0: signal, 1: signal, 2: signal})
    start_epoch(model, upstream, rm.pack_feedback())
    model.write(rm.UNDERRUN_FLAGS, 0xFF)
    for _ in range(10):
        render(model, upstream, 1)
        assert model.read(rm.UNDERRUN_FLAGS) == 0xF8

    # streams of disabled channels 1 (delay 2) and 2 (delay 0) stop
    upstream.signals = {0: signal}
    written = model.write_count[1]
    assert written == model.write_count[2] == model.frame_count + 3
    for _ in range(10):
        k = model.frame_count
        render(model, upstream, 1)
        flags = model.read(rm.UNDERRUN_FLAGS)
        assert flags & 1 == 0
        assert bool(flags & 0b010) == (k >= written)
        assert bool(flags & 0b100) == (k + 2 >= written)


def test_engine_terms_against_exact_shift():
    rng = random.Random(7)
    for _ in range(3000):
        c = (rng.randint(-2 ** 30, 2 ** 30), rng.randint(-2 ** 30, 2 ** 30),
             rng.randint(-2 ** 29, 2 ** 29), rng.randint(-2 ** 28, 2 ** 28))
        u = tuple(rng.randint(-2 ** 15, 2 ** 15 - 1) for _ in range(3))
        dp = tuple(rng.randint(-512, 511) for _ in range(3))
        dv = tuple(rng.randint(-512, 511) for _ in range(3))
        t = rng.randint(-2000, 2000)
        shift = rng.randint(2, 61)
        carrier = rng.randint(0, 2 ** 31 - 1)
        words = rm.channel_words(*c, u=u, gain=rng.randint(0, 0xFFFF))
        load = rng.randint(0, 2 ** 32 - 1)
        terms = rm.engine_terms(words, rm.pack_feedback(dp, dv), load, (load - t) & rm.MASK32,
                                shift, carrier)
        assert not terms.clamped and terms.gain == words[5] >> 16

        c0, c1 = Fraction(c[0], 2 ** 24), Fraction(c[1], 2 ** 44)
        c2, c3 = Fraction(c[2], 2 ** 60), Fraction(c[3], 2 ** 76)
        p_dev = Fraction(-sum(a * b for a, b in zip(u, dp)), 2 ** 21)
        v_dev = Fraction(-sum(a * b for a, b in zip(u, dv)), 2 ** 42)
        a0 = c0 + c1 * t + c2 * t ** 2 + c3 * t ** 3 + p_dev + v_dev * shift
        a1 = c1 + 2 * c2 * t + 3 * c3 * t ** 2 + v_dev
        a2 = c2 + 3 * c3 * t
        exact = (a0, a1 + a2 + c3, 2 * a2 + 6 * c3, 6 * c3)
        scales = (36, 52, 68, 76)
        bounds = (1 + abs(t) / 512 + t * t / 2 ** 25, 1 + abs(t) / 512 + 2 ** -9, 257, 0)
        for value, truth, scale, bound in zip(terms.d, exact, scales, bounds):
            assert abs(value - truth * 2 ** scale) <= bound
        assert terms.p[0] == (rm.rhe(-carrier * terms.d[0], 27) & rm.MASK32)
        for j, (shift_bits, width) in enumerate(((23, 48), (23, 48), (23, 40))):
            assert terms.p[j + 1] == rm.sat(width, rm.rhe(-carrier * terms.d[j + 1], shift_bits))


# ----------------------------------------------------------------------------
# Registers and feedback port
# ----------------------------------------------------------------------------

def test_registers():
    # E and the top of L, the largest L whose first output leaves within
    # 512 cycles, (L + 2) N + 8 <= 512
    limits = {8: (4, 61), 9: (4, 54), 10: (4, 48), 11: (3, 43), 12: (3, 40),
              13: (3, 36), 14: (3, 34), 15: (3, 31), 16: (2, 29)}
    for channels, (e, top) in limits.items():
        assert (top + 2) * channels + 8 <= 512 < (top + 3) * channels + 8
        model = RreModel(channels)
        assert model.read(rm.CONFIG) == 1 | channels << 8 | e << 16 | e << 24
        assert model.read(rm.LOOP_LATENCY) == e
        model.write(rm.LOOP_LATENCY, 0)
        assert model.read(rm.LOOP_LATENCY) == e
        model.write(rm.LOOP_LATENCY, 0x1FF)
        assert model.read(rm.LOOP_LATENCY) == top
        model.write(rm.LOOP_LATENCY, top + 1)
        assert model.read(rm.LOOP_LATENCY) == top
        model.write(rm.LOOP_LATENCY, top - 1)
        assert model.read(rm.LOOP_LATENCY) == top - 1
        model.write(rm.LOOP_LATENCY, e - 1)
        assert model.read(rm.LOOP_LATENCY) == e
        model.write(rm.LOOP_LATENCY, e + 1)
        assert model.read(rm.LOOP_LATENCY) == e + 1
        model.write(rm.LOOP_LATENCY, 0, strobe=0xE)
        assert model.read(rm.LOOP_LATENCY) == e + 1
        model.write(rm.CHAN_ENABLE, MASK_ALL)
        assert model.read(rm.CHAN_ENABLE) == (1 << channels) - 1

    model = RreModel(12)
    model.write(rm.CARRIER_K, rm.MASK32)
    assert model.read(rm.CARRIER_K) == 0x7FFFFFFF
    model.write(rm.MISS_THRESH, 0x12345678, strobe=0x2)
    assert model.read(rm.MISS_THRESH) == 0x5600
    model.write(rm.REF_FRAME0, 0xAABBCCDD, strobe=0x9)
    assert model.read(rm.REF_FRAME0) == 0xAA0000DD
    model.write(0x038, 5)
    assert model.read(0x038) == 0
    model.write(0x100, 5)
    assert model.read(0x100) == 0 and model.read(0x900) == 0
    model.write(0x403, 0x11223344)
    model.write(0x7FC, 0xCAFEF00D)
    model.write(0x7FC, 0x00000000, strobe=0x4)
    assert model.read(0x400) == 0x11223344 and model.read(0x7FD) == 0xCA00F00D

    # swap request
    model.write(rm.CTRL, 2)
    assert model.read(rm.CTRL) == 2 and model.read(rm.STATUS) == 4
    model.write(rm.CTRL, 1)
    assert model.read(rm.CTRL) == 3

    # bad channel
    model.push_sample(12, 1, 1)
    assert model.read(rm.STATUS) & rm.STATUS_BAD_CHANNEL
    model.write(rm.STATUS, rm.STATUS_BAD_CHANNEL, strobe=0x1)
    assert model.read(rm.STATUS) & rm.STATUS_BAD_CHANNEL
    model.write(rm.STATUS, rm.STATUS_BAD_CHANNEL)
    assert not model.read(rm.STATUS) & rm.STATUS_BAD_CHANNEL
    assert model.write_count == [0] * 12

    # reset keeps the memory
    model.reset()
    assert model.read(rm.CTRL) == 0 and model.read(0x400) == 0x11223344



def test_feedback_port():
    model = RreModel(12)
    upstream = Upstream(model, {})

    # dropped before the first used word, which is then not compared
    assert model.feedback(rm.pack_feedback(seq=9))
    assert model.read(rm.STATUS) == rm.STATUS_FB_DROPPED
    assert not model.engine_busy
    model.write(rm.STATUS, 0xF00)
    model.write(rm.CTRL, 1)

    # used word and busy port
    assert model.feedback(rm.pack_feedback(seq=10))
    assert model.read(rm.STATUS) == 0xA_0008
    assert not model.feedback(rm.pack_feedback(seq=11))
    last = model.load_frame(11)
    assert last == 1 + 3 + 33
    render(model, upstream, last)
    assert model.engine_busy
    render(model, upstream, 1)
    assert not model.engine_busy
    status = model.read(rm.STATUS)
    assert status & rm.STATUS_STALE and not status & rm.STATUS_SEQ_ERROR

    # sequence check
    assert model.feedback(rm.pack_feedback(seq=11))
    assert not model.read(rm.STATUS) & rm.STATUS_SEQ_ERROR
    render(model, upstream, 40)
    assert model.feedback(rm.pack_feedback(seq=13))
    assert model.read(rm.STATUS) & rm.STATUS_SEQ_ERROR
    assert model.read(rm.STATUS) >> 16 & 0xF == 13
    model.write(rm.STATUS, rm.STATUS_SEQ_ERROR)

    # busy wins over drop while rendering is disabled
    model.write(rm.CTRL, 0)
    assert not model.feedback(rm.pack_feedback(seq=14))
    assert not model.feedback(rm.pack_feedback(seq=14), during_hold=True)
    status = model.read(rm.STATUS)
    assert status & 8 and not status & rm.STATUS_FB_DROPPED and status >> 16 == 13
    model.write(rm.CTRL, 1)
    render(model, upstream, 40)

    # dropped words are neither compared nor recorded
    model.write(rm.CTRL, 0)
    assert model.feedback(rm.pack_feedback(seq=5))
    assert model.feedback(rm.pack_feedback(seq=6))
    status = model.read(rm.STATUS)
    assert status & rm.STATUS_FB_DROPPED and not status & rm.STATUS_SEQ_ERROR
    assert status >> 16 & 0xF == 13 and not model.engine_busy
    model.write(rm.CTRL, 1)
    assert model.feedback(rm.pack_feedback(seq=14))
    assert not model.read(rm.STATUS) & rm.STATUS_SEQ_ERROR
    assert model.engine_busy
    render(model, upstream, 40)
    model.write(rm.CTRL, 0)
    assert model.feedback(rm.pack_feedback(seq=2))
    model.write(rm.CTRL, 1)
    assert model.feedback(rm.pack_feedback(seq=3))
    assert model.read(rm.STATUS) & rm.STATUS_SEQ_ERROR
    assert model.read(rm.STATUS) >> 16 & 0xF == 3


def test_feedback_free_after_last_load():
    # fb_ready rises after the slot of channel N - 1 in frame f_(N-1), so the
    # earliest next word falls in the hold before frame f_(N-1) + 1
    model = RreModel(16)
    signals = {c: sine_signal(40, 19) for c in range(16)}
    upstream = Upstream(model, signals)
    model.write(rm.CHAN_ENABLE, 1)
    model.write(rm.CTRL, 1)
    assert model.feedback(rm.pack_feedback(seq=1))
    last = model.load_frame(15)
    assert last == 1 + 2 + 15 * 2
    render(model, upstream, last)
    assert model.frame_count == last
    assert not model.feedback(rm.pack_feedback(seq=2), during_hold=True)
    assert model.read(rm.STATUS) & 8
    assert model.render_frame() is not None
    assert not model.read(rm.STATUS) & 8
    assert model.render_frame() is None
    assert model.feedback(rm.pack_feedback(seq=2), during_hold=True)
    assert model.load_frame(0) == last + 1 + 2
    assert model.read(rm.STATUS) & 8


def test_epoch_start_in_hold():
    outcomes = {}
    for during_hold in (False, True):
        model = RreModel(12)
        for channel in range(12):
            program(model, 1, channel, c0=4 * 2 ** 24, gain=FULL_GAIN)
        model.write(rm.CHAN_ENABLE, 1)
        model.write(rm.CTRL, 1)
        signal = sine_signal(80, 31)
        upstream = Upstream(model, {c: signal for c in range(12)})
        render(model, upstream, 19)
        assert model.render_frame() is not None

        # frame 20 is held while the word is accepted
        assert model.render_frame() is None
        model.write(rm.CTRL, 3)
        assert model.feedback(rm.pack_feedback(), during_hold=during_hold)
        model.write(rm.LOOP_LATENCY, 7)
        upstream.push_to(24)
        render(model, upstream, 1)
        model.write(rm.LOOP_LATENCY, 9)
        swapped_at_20 = model.read(rm.STATUS) >> 1 & 1
        load = model.load_frame(0)
        render(model, upstream, load - model.frame_count)
        assert model.loaded == 0
        render(model, upstream, 1)
        assert model.loaded == 1
        outcomes[during_hold] = (swapped_at_20, load)

        # the loaded delay of 4 samples is heard from the load frame on
        k = model.frame_count
        assert render(model, upstream, 1)[0] == integer_delay_output({0: signal}, {0: 4}, k)
    assert outcomes == {False: (0, 21 + 9), True: (1, 20 + 7)}


def test_upstream_order_rule():
    # sample n - 2 of every enabled channel before sample n of any channel
    model = RreModel(8)
    model.write(rm.CHAN_ENABLE, 0b11)
    model.write(rm.CTRL, 1)
    for n in range(4):
        model.push_sample(0, n, 0)
    for n in range(3):
        model.push_sample(1, n, 0)
    assert model.can_start() and not model.stalled

    # sample 4 of channel 0 ahead of sample 3 of channel 1 is legal
    model.push_sample(0, 4, 0)
    model.push_sample(1, 3, 0)
    assert model.render_frame() is not None
    assert model.can_start()
    assert model.write_count == [5, 4, 0, 0, 0, 0, 0, 0]

    # sample 6 of channel 0 ahead of sample 4 of channel 1 stalls the port
    model.push_sample(0, 5, 0)
    model.push_sample(0, 6, 0)
    model.push_sample(1, 4, 0)
    assert model.render_frame() is not None
    assert not model.can_start()
    assert model.write_count[:2] == [6, 4]
    assert model.stalled and not model.can_start()
    try:
        model.render_frame()
    except rm.UpstreamOrderError:
        pass
    else:
        raise AssertionError("stall not reported")
    assert model.frame_count == 2 and list(model.queue) == [(0, 6, 0), (1, 4, 0)]

    # the stall ends when the short channel is disabled
    model.write(rm.CHAN_ENABLE, 0b01)
    assert not model.stalled
    assert model.render_frame() is not None
    assert model.can_start()
    assert model.write_count[:2] == [7, 5]

    # a stopped stream of every channel is an ordinary hold
    model.write(rm.CHAN_ENABLE, 0b11)
    assert model.render_frame() is None and not model.stalled
