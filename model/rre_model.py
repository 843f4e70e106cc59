# ----------------------------------------------------------------------------
# rre_model.py : frame-level bit-exact reference model of rre
# ----------------------------------------------------------------------------

"""Frame-level reference model of the rre re-rendering engine.

The model renders whole frames. A caller pushes samples and feedback words
between frames and calls render_frame() once per frame, so every event is
placed on a frame boundary:

* a sample pushed before render_frame() is written if the writer's lead
  limit allows it at that frame's start, and no sample is written inside a
  frame;
* a feedback word given to feedback() is accepted during the frame that
  render_frame() renders next (frame_count), so its epoch starts at
  frame_count + 1, or with during_hold=True during a hold before that
  frame, so its epoch starts at frame_count;
* AXI accesses made between frames take effect before the next frame starts;
* the engine takes LOOP_LATENCY, CARRIER_K and the reference frame when
  frame F starts, and reads a channel's parameter words and sets its clamp
  flag when frame f_c - E starts.

A stream that breaks the upstream order rule stalls the port until a core
reset. render_frame() then raises UpstreamOrderError instead of holding
for ever.
"""

import math
from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

MASK32 = 0xFFFFFFFF


def rhe(value, shift):
    """Round value * 2**-shift to the nearest integer, ties to even (shift > 0)."""
    if shift <= 0:
        raise ValueError("rhe needs a positive shift")
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(width, value):
    """Clamp value to the signed range of width bits."""
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(width, value):
    """Keep the low width bits of value as a two's-complement value."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def signed_field(word, low, width):
    """Signed field of width bits at bit low of word."""
    return wrap(width, word >> low)


# ----------------------------------------------------------------------------
# Sine table and rotator
# ----------------------------------------------------------------------------

def _table_entry(index):
    # Half away from zero, although no entry of this table lies on a tie.
    value = 2047 * math.sin(2 * math.pi * index / 1024)
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


SINE_TABLE = tuple(_table_entry(i) for i in range(257))


def sine(phase_index):
    """Sine S of a 10-bit phase index, x[12, 11]."""
    quadrant, remainder = divmod(phase_index % 1024, 256)
    if quadrant == 0:
        return SINE_TABLE[remainder]
    if quadrant == 1:
        return SINE_TABLE[256 - remainder]
    if quadrant == 2:
        return -SINE_TABLE[remainder]
    return -SINE_TABLE[256 - remainder]


def sine_cosine(phase_index):
    """(S, C) of a 10-bit phase index."""
    return sine(phase_index), sine(phase_index + 256)


def phase_index(p0):
    """PH = rhe(P0, 22) mod 1024 from the unsigned 32-bit phase."""
    return rhe(p0, 22) % 1024


def rotate(y_i, y_q, p0, gain):
    """(RI, RQ, PH, GC, GS) of one channel-sample."""
    ph = phase_index(p0)
    s, c = sine_cosine(ph)
    gc = rhe(gain * c, 16)
    gs = rhe(gain * s, 16)
    return y_i * gc - y_q * gs, y_i * gs + y_q * gc, ph, gc, gs


def output_sample(accumulator):
    """Frame sum to the signed 16-bit output."""
    return sat(16, rhe(accumulator, 8))


# ----------------------------------------------------------------------------
# Delay to taps and interpolator
# ----------------------------------------------------------------------------

DELAY_MAX = 59 * 4096


def delay_to_taps(d0):
    """(DQ, m, mu) from the stepper's d0, x[44, 36]."""
    dq = rhe(d0, 24)
    m = -((-dq) // 4096)
    return dq, m, 4096 * m - dq


def delay_in_range(dq):
    """True when the rounded delay lies in 0 .. 59 samples."""
    return 0 <= dq <= DELAY_MAX


def farrow(taps, mu):
    """Six times the cubic Lagrange value at mu/4096 above taps[1].

    taps holds x_-1, x_0, x_1 and x_2, and mu is 0 .. 4095.
    """
    xm, x0, x1, x2 = taps
    c3 = -xm + 3 * x0 - 3 * x1 + x2
    c2 = 3 * xm - 6 * x0 + 3 * x1
    c1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    c0 = 6 * x0
    h3 = rhe(c3 * mu + (c2 << 12), 8)
    h2 = rhe(h3 * mu + (c1 << 16), 12)
    return rhe(h2 * mu + (c0 << 16), 16)


# ----------------------------------------------------------------------------
# Stepper
# ----------------------------------------------------------------------------

@dataclass
class ChannelState:
    """Stepper bank of one channel: d0..d3, p0..p3 (p0 unsigned) and gain."""

    d: list = field(default_factory=lambda: [0, 0, 0, 0])
    p: list = field(default_factory=lambda: [0, 0, 0, 0])
    gain: int = 0

    def copy(self):
        return ChannelState(list(self.d), list(self.p), self.gain)


def step(state):
    """Advance a channel's state by one frame, in place."""
    d0, d1, d2, d3 = state.d
    p0, p1, p2, p3 = state.p
    state.d = [wrap(44, d0 + rhe(d1, 16)),
               wrap(40, d1 + rhe(d2, 16)),
               wrap(40, d2 + rhe(d3, 8)),
               d3]
    state.p = [(p0 + rhe(p1, 20)) & MASK32,
               wrap(48, p1 + rhe(p2, 16)),
               wrap(48, p2 + rhe(p3, 8)),
               p3]


# ----------------------------------------------------------------------------
# Feedback word and parameter words
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Feedback:
    """Fields of a feedback word: dp and dv as (x, y, z), and seq."""

    dp: tuple
    dv: tuple
    seq: int


def unpack_feedback(word):
    """Feedback fields of a 64-bit word."""
    fields = tuple(signed_field(word, 10 * i, 10) for i in range(6))
    return Feedback(fields[0:3], fields[3:6], (word >> 60) & 0xF)


def pack_feedback(dp=(0, 0, 0), dv=(0, 0, 0), seq=0):
    """64-bit feedback word from dp, dv (signed 10-bit each) and seq."""
    word = 0
    for i, value in enumerate(tuple(dp) + tuple(dv)):
        if not -512 <= value <= 511:
            raise ValueError("feedback field out of range")
        word |= (value & 0x3FF) << (10 * i)
    return word | ((seq & 0xF) << 60)


def channel_words(c0=0, c1=0, c2=0, c3=0, u=(0, 0, 0), gain=0):
    """The eight unsigned parameter words of one channel."""
    for value in (c0, c1, c2, c3):
        if sat(32, value) != value:
            raise ValueError("coefficient out of range")
    for value in u:
        if sat(16, value) != value:
            raise ValueError("line-of-sight part out of range")
    if not 0 <= gain <= 0xFFFF:
        raise ValueError("gain out of range")
    ux, uy, uz = u
    return [c0 & MASK32, c1 & MASK32, c2 & MASK32, c3 & MASK32,
            (ux & 0xFFFF) | ((uy & 0xFFFF) << 16),
            (uz & 0xFFFF) | (gain << 16),
            0, 0]


def param_address(buffer, channel, word=0):
    """AXI byte address of a parameter word."""
    return 0x400 + 4 * (128 * buffer + 8 * channel + word)


# ----------------------------------------------------------------------------
# Epoch engine
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class EngineTerms:
    """Loaded state of one channel, and whether the clamp on t acted."""

    d: tuple
    p: tuple
    gain: int
    clamped: bool


def engine_terms(words, feedback_word, load_frame, reference_frame, shift,
                 carrier_k):
    """Terms of one channel from its parameter words and a feedback word.

    words holds the channel's words 0 to 5 as unsigned 32-bit values,
    load_frame is f_c, reference_frame is ref_b, shift is s_c = L + c R and
    carrier_k is the integer value of CARRIER_K.
    """
    c0, c1, c2, c3 = (wrap(32, words[i]) for i in range(4))
    ux = signed_field(words[4], 0, 16)
    uy = signed_field(words[4], 16, 16)
    uz = signed_field(words[5], 0, 16)
    gain = (words[5] >> 16) & 0xFFFF
    fb = unpack_feedback(feedback_word)

    # deviation
    p_dev = -(ux * fb.dp[0] + uy * fb.dp[1] + uz * fb.dp[2])
    v_dev = -(ux * fb.dv[0] + uy * fb.dv[1] + uz * fb.dv[2])

    # shift to the load frame
    t = wrap(32, load_frame - reference_frame)
    clamped = not -32768 <= t <= 32767
    t = max(-32768, min(32767, t))
    y2 = sat(32, c2 + rhe(c3 * t, 16))
    y1 = sat(32, c1 + rhe(y2 * t, 16))
    a0 = (c0 << 12) + rhe(y1 * t, 8) + (p_dev << 15) + rhe(v_dev * shift, 6)
    a2 = sat(32, c2 + rhe(c3 * 3 * t, 16))
    z = a2 + c2
    a1 = (c1 << 8) + rhe(z * t, 8) + (v_dev << 10)
    a3 = c3

    # forward differences
    d0 = sat(44, a0)
    d1 = sat(40, rhe((a1 << 24) + (a2 << 16) + a3, 24))
    d2 = sat(40, rhe((a2 << 17) + 6 * a3, 8))
    d3 = sat(32, 6 * a3)

    # phase terms
    k = carrier_k
    p0 = wrap(32, rhe(-k * d0, 27)) & MASK32
    p1 = sat(48, rhe(-k * d1, 23))
    p2 = sat(48, rhe(-k * d2, 23))
    p3 = sat(40, rhe(-k * d3, 23))
    return EngineTerms((d0, d1, d2, d3), (p0, p1, p2, p3), gain, clamped)


@dataclass
class Epoch:
    """One epoch: start frame F, word, values taken at F and held results."""

    start: int
    word: int
    latency: int = None
    buffer: int = 0
    reference_frame: int = 0
    carrier_k: int = 0
    results: dict = field(default_factory=dict)


@dataclass(frozen=True)
class SlotTrace:
    """Values of one channel's slot in the last rendered frame."""

    channel: int
    dq: int
    m: int
    mu: int
    in_range: bool
    taps_i: tuple
    taps_q: tuple
    y_i: int
    y_q: int
    ph: int
    gc: int
    gs: int
    r_i: int
    r_q: int
    summed: bool


class UpstreamOrderError(RuntimeError):
    """The head sample waits for a frame that waits for a sample behind it."""


# ----------------------------------------------------------------------------
# Register offsets
# ----------------------------------------------------------------------------

CTRL           = 0x000
STATUS         = 0x004
CHAN_ENABLE    = 0x008
LOOP_LATENCY   = 0x00C
MISS_THRESH    = 0x010
CARRIER_K      = 0x014
REF_FRAME0     = 0x018
REF_FRAME1     = 0x01C
FRAME_COUNT    = 0x020
MISS_FLAGS     = 0x024
RANGE_FLAGS    = 0x028
UNDERRUN_FLAGS = 0x02C
LOADED         = 0x030
CONFIG         = 0x034

STATUS_STALE       = 1 << 8
STATUS_SEQ_ERROR   = 1 << 9
STATUS_FB_DROPPED  = 1 << 10
STATUS_BAD_CHANNEL = 1 << 11

VERSION = 1


def strobe_mask(strobe):
    """Bit mask of the byte lanes selected by a 4-bit strobe."""
    return sum(0xFF << (8 * i) for i in range(4) if (strobe >> i) & 1)


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class RreModel:
    """Frame-level model of rre with N = channels (8 to 16)."""

    def __init__(self, channels=12):
        if not 8 <= channels <= 16:
            raise ValueError("channels must be 8 to 16")
        self.channels = channels
        self.frames_per_channel = -(-32 // channels)
        self.engine_latency = self.frames_per_channel
        self.latency_min = self.engine_latency
        self.latency_max = 504 // channels - 2
        self.memory = [0] * 256
        self.reset()

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------

    def reset(self):
        """Core reset. Parameter memory is kept, queued samples are lost."""
        n = self.channels
        self._frame = 0
        self.enable = False
        self.swap_pending = False
        self.active_buffer = 0
        self.chan_enable = 0
        self.loop_latency = self.latency_min
        self.miss_thresh = 0
        self.carrier_k = 0
        self.ref_frame = [0, 0]
        self.status_flags = 0
        self.last_seq = 0
        self.seq_valid = False
        self.miss_flags = 0
        self.range_flags = 0
        self.underrun_flags = 0
        self.loaded = 0
        self.states = [ChannelState() for _ in range(n)]
        self.history = [[(0, 0)] * 64 for _ in range(n)]
        self.write_count = [0] * n
        self.queue = deque()
        self.epoch = None
        self.last_slots = []

    # ------------------------------------------------------------------------
    # Derived status
    # ------------------------------------------------------------------------

    @property
    def frame_count(self):
        """Frames rendered since reset, also the index of the next frame."""
        return self._frame

    @property
    def engine_busy(self):
        """True from a word's acceptance to the load of channel N - 1."""
        return self.epoch is not None

    @property
    def running(self):
        return self.enable and self._frame > 0

    def load_frame(self, channel, epoch=None):
        """Load frame f_c of channel in the current (or given) epoch.

        Before frame F has started, LOOP_LATENCY as it stands is assumed.
        """
        epoch = epoch or self.epoch
        latency = self.loop_latency if epoch.latency is None else epoch.latency
        return epoch.start + latency + channel * self.frames_per_channel

    def _status(self):
        return (int(self.running)
                | (self.active_buffer << 1)
                | (int(self.swap_pending) << 2)
                | (int(self.engine_busy) << 3)
                | self.status_flags
                | (self.last_seq << 16))

    def _config(self):
        return (VERSION
                | (self.channels << 8)
                | (self.engine_latency << 16)
                | (self.frames_per_channel << 24))

    # ------------------------------------------------------------------------
    # AXI access
    # ------------------------------------------------------------------------

    def read(self, addr):
        """Read the 32-bit word at a byte address, as an AXI read would."""
        addr &= 0xFFC
        if 0x400 <= addr < 0x800:
            return self.memory[(addr - 0x400) >> 2]
        mask = (1 << self.channels) - 1
        values = {
            CTRL:           int(self.enable) | (int(self.swap_pending) << 1),
            STATUS:         self._status(),
            CHAN_ENABLE:    self.chan_enable,
            LOOP_LATENCY:   self.loop_latency,
            MISS_THRESH:    self.miss_thresh,
            CARRIER_K:      self.carrier_k,
            REF_FRAME0:     self.ref_frame[0],
            REF_FRAME1:     self.ref_frame[1],
            FRAME_COUNT:    self._frame & MASK32,
            MISS_FLAGS:     self.miss_flags & mask,
            RANGE_FLAGS:    self.range_flags & mask,
            UNDERRUN_FLAGS: self.underrun_flags & mask,
            LOADED:         self.loaded & mask,
            CONFIG:         self._config(),
        }
        return values.get(addr, 0)

    def write(self, addr, data, strobe=0xF):
        """Write data at a byte address under the byte strobes, as AXI would."""
        addr &= 0xFFC
        mask = strobe_mask(strobe)
        data &= mask
        channel_mask = (1 << self.channels) - 1

        # parameter memory
        if 0x400 <= addr < 0x800:
            index = (addr - 0x400) >> 2
            self.memory[index] = (self.memory[index] & ~mask & MASK32) | data
            return

        def merged(old):
            return (old & ~mask) | data

        # registers
        if addr == CTRL:
            if strobe & 1:
                self.enable = bool(data & 1)
                if data & 2:
                    self.swap_pending = True
        elif addr == STATUS:
            self.status_flags &= ~data
        elif addr == CHAN_ENABLE:
            self.chan_enable = merged(self.chan_enable) & channel_mask
        elif addr == LOOP_LATENCY:
            if strobe & 1:
                latency = data & 0xFF
                self.loop_latency = max(self.latency_min,
                                        min(self.latency_max, latency))
        elif addr == MISS_THRESH:
            self.miss_thresh = merged(self.miss_thresh) & 0xFFFF
        elif addr == CARRIER_K:
            self.carrier_k = merged(self.carrier_k) & 0x7FFFFFFF
        elif addr == REF_FRAME0:
            self.ref_frame[0] = merged(self.ref_frame[0]) & MASK32
        elif addr == REF_FRAME1:
            self.ref_frame[1] = merged(self.ref_frame[1]) & MASK32
        elif addr == MISS_FLAGS:
            self.miss_flags &= ~data
        elif addr == RANGE_FLAGS:
            self.range_flags &= ~data
        elif addr == UNDERRUN_FLAGS:
            self.underrun_flags &= ~data

    # ------------------------------------------------------------------------
    # Sample input
    # ------------------------------------------------------------------------

    def push_sample(self, channel, i, q):
        """Queue the channel's next sample (signed 8-bit I and Q)."""
        if not 0 <= channel <= 15:
            raise ValueError("smp_chan is 4 bits")
        if not (-128 <= i <= 127 and -128 <= q <= 127):
            raise ValueError("samples are signed 8-bit")
        self.queue.append((channel, i, q))
        self._drain_writer()

    def _drain_writer(self):
        # The head sample holds the whole port while its channel is at the
        # lead limit, as the skid buffer does.
        limit = self._frame + 4
        while self.queue:
            channel, i, q = self.queue[0]
            if channel >= self.channels:
                self.queue.popleft()
                self.status_flags |= STATUS_BAD_CHANNEL
                continue
            count = self.write_count[channel]
            if count >= limit:
                break
            self.queue.popleft()
            self.history[channel][count % 64] = (i, q)
            self.write_count[channel] = count + 1

    # ------------------------------------------------------------------------
    # Feedback
    # ------------------------------------------------------------------------

    def feedback(self, word, during_hold=False):
        """Offer a feedback word between frames.

        By default the word is accepted during frame frame_count, the frame
        that render_frame() renders next, and its epoch starts at
        frame_count + 1. With during_hold=True the word is accepted during a
        hold before frame frame_count starts, and its epoch starts at
        frame_count. The model takes the caller's word for where the
        acceptance fell and does not check that the frame is held.

        Returns False while the engine is busy (fb_ready low), whether or
        not rendering is enabled, and True when the word is accepted. A word
        accepted while rendering is disabled is dropped. It sets fb_dropped
        and is neither compared with the sequence nor recorded in last_seq.
        """
        if self.engine_busy:
            return False
        if not self.enable:
            self.status_flags |= STATUS_FB_DROPPED
            return True
        seq = (word >> 60) & 0xF
        if self.seq_valid and seq != (self.last_seq + 1) % 16:
            self.status_flags |= STATUS_SEQ_ERROR
        self.last_seq = seq
        self.seq_valid = True
        start = self._frame if during_hold else self._frame + 1
        self.epoch = Epoch(start, word & ((1 << 64) - 1))
        return True

    # ------------------------------------------------------------------------
    # Frame rendering
    # ------------------------------------------------------------------------

    def can_start(self):
        """True when the next frame would start (enable and hold rule)."""
        self._drain_writer()
        if not self.enable:
            return False
        need = self._frame + 3
        for c in range(self.channels):
            if (self.chan_enable >> c) & 1 and self.write_count[c] < need:
                return False
        return True

    @property
    def stalled(self):
        """True when the held frame waits for a sample behind the head sample.

        The head sample is at its channel's lead limit, so nothing behind it
        is written, and an enabled channel still lacks a tap of the frame.
        Only a core reset, or clearing that channel's CHAN_ENABLE bit, lets
        the frame start.
        """
        return self.enable and not self.can_start() and bool(self.queue)

    def render_frame(self):
        """Render the next frame and return (I, Q), or None if it is held.

        Raises UpstreamOrderError when the hold can no longer end (stalled).
        """
        if not self.can_start():
            if self.stalled:
                channel = self.queue[0][0]
                raise UpstreamOrderError(
                    f"frame {self._frame} is held for a sample behind the head "
                    f"sample {self.write_count[channel]} of channel {channel}, "
                    "which waits for that frame")
            return None
        k = self._frame
        mask = self.chan_enable
        epoch = self.epoch

        # epoch start
        if epoch is not None and epoch.start == k:
            if self.swap_pending:
                self.active_buffer ^= 1
                self.swap_pending = False
            else:
                self.status_flags |= STATUS_STALE
            epoch.buffer = self.active_buffer
            epoch.latency = self.loop_latency
            epoch.reference_frame = self.ref_frame[epoch.buffer]
            epoch.carrier_k = self.carrier_k

        # engine starts
        if epoch is not None:
            for c in range(self.channels):
                load = self.load_frame(c, epoch)
                if load - self.engine_latency == k:
                    terms = self._engine_channel(epoch, c, load)
                    epoch.results[c] = terms
                    if terms.clamped:
                        self.range_flags |= 1 << c

        # channel slots
        acc_i = 0
        acc_q = 0
        self.last_slots = []
        for c in range(self.channels):
            bit = 1 << c
            state = self.states[c]
            if epoch is not None and self.load_frame(c, epoch) == k:
                self._load(c, epoch.results.pop(c))
            trace = self._slot(c, k, state, bool(mask & bit))
            self.last_slots.append(trace)
            if trace.summed:
                acc_i += trace.r_i
                acc_q += trace.r_q
            step(state)

        # epoch end
        if epoch is not None and self.load_frame(self.channels - 1, epoch) == k:
            self.epoch = None

        self._frame = k + 1
        return output_sample(acc_i), output_sample(acc_q)

    def _engine_channel(self, epoch, channel, load):
        base = 128 * epoch.buffer + 8 * channel
        words = self.memory[base:base + 8]
        shift = epoch.latency + channel * self.frames_per_channel
        return engine_terms(words, epoch.word, load & MASK32,
                            epoch.reference_frame, shift, epoch.carrier_k)

    def _load(self, channel, terms):
        bit = 1 << channel
        state = self.states[channel]
        if self.loaded & bit:
            if abs(state.d[0] - terms.d[0]) > (self.miss_thresh << 24):
                self.miss_flags |= bit
        state.d = list(terms.d)
        state.p = list(terms.p)
        state.gain = terms.gain
        self.loaded |= bit

    def _read_tap(self, channel, n):
        if n < 0:
            return (0, 0)
        count = self.write_count[channel]
        if n >= count or n < count - 64:
            self.underrun_flags |= 1 << channel
            return (0, 0)
        return self.history[channel][n % 64]

    def _slot(self, channel, k, state, enabled):
        # A channel out of range reads no taps, so its trace holds zeros.
        dq, m, mu = delay_to_taps(state.d[0])
        in_range = delay_in_range(dq)
        if in_range:
            taps = [self._read_tap(channel, n) for n in range(k - m - 1, k - m + 3)]
        else:
            self.range_flags |= 1 << channel
            taps = [(0, 0)] * 4
        taps_i = tuple(tap[0] for tap in taps)
        taps_q = tuple(tap[1] for tap in taps)
        y_i = farrow(taps_i, mu)
        y_q = farrow(taps_q, mu)
        r_i, r_q, ph, gc, gs = rotate(y_i, y_q, state.p[0], state.gain)
        return SlotTrace(channel, dq, m, mu, in_range, taps_i, taps_q, y_i, y_q,
                         ph, gc, gs, r_i, r_q, enabled and in_range)
