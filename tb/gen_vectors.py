#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py : testbench vectors from the reference model
# ----------------------------------------------------------------------------

import copy
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from rre_model import (CARRIER_K, CHAN_ENABLE, CONFIG, CTRL, FRAME_COUNT,  # noqa: E402
                       LOADED, LOOP_LATENCY, MISS_FLAGS, MISS_THRESH,
                       RANGE_FLAGS, REF_FRAME0, REF_FRAME1, STATUS,
                       UNDERRUN_FLAGS, RreModel, channel_words, farrow,
                       pack_feedback, param_address, rhe)

# ----------------------------------------------------------------------------
# Figures of the block as the specification gives them for N = 8
# ----------------------------------------------------------------------------

N            = 8
E            = 4
R            = 4
L_MAX        = 504 // N - 2
CONFIG_VALUE = 0x0404_0801
# Frames by which the bench's feedback placement trails the output
FB_LEAD      = -(-(N + 8 - 1 + 4) // N)
ALL          = (1 << N) - 1
NONE         = 0xFFFF_FFFF
OKAY         = 0
SLVERR       = 2

VECTORS = ROOT / "tb" / "vectors"

# Script opcodes, as in rre_tb.sv
OP_END     = 0x00
OP_HEADER  = 0x01
OP_SEGMENT = 0x02
OP_WRITE   = 0x03
OP_READ    = 0x04
OP_READL   = 0x05
OP_READE   = 0x06
OP_WREAD   = 0x07
OP_LIMIT   = 0x08
OP_MASK    = 0x09
OP_WAITOUT = 0x0A
OP_CYCLES  = 0x0B
OP_COUNT   = 0x0C
OP_FB      = 0x0D
OP_FBHOLD  = 0x0E
OP_BAD     = 0x0F
OP_FORK    = 0x10
OP_STAGE   = 0x11
OP_CRESET  = 0x12
OP_ARESET  = 0x13
OP_BRESET  = 0x14
OP_SWEEP   = 0x15
OP_RANDOM  = 0x16
OP_TPFIG   = 0x17
OP_LATFIG  = 0x18
OP_NOTE    = 0x19
OP_STOP    = 0x1A
OP_CLEAR   = 0x1B
OP_CSWEEP  = 0x1C
OP_FBGAP   = 0x1D
OP_TRESET  = 0x1E

FORK_SWITCH = 1

# Rough cost of bench steps in core cycles, for the watchdog and for
# checking that frame-timed steps are reached in time
AXI_CYCLES   = 44
SETTLE_WAIT  = 3 * N


def pack_output(value):
    i, q = value
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def scratch(buffer, channel, word=6):
    """Address of a parameter word that the engine never reads."""
    return param_address(buffer, channel, word)


class ScenarioError(Exception):
    pass


# ----------------------------------------------------------------------------
# Scenario: drives the model and records the script in the same order
# ----------------------------------------------------------------------------

class Scenario:

    def __init__(self, name, seed):
        self.name          = name
        self.rand          = random.Random(seed)
        self.models        = [RreModel(channels=N)]
        self.commands      = []
        self.rows          = []
        self.expect        = []
        self.segment_index = None
        self.seg_base      = 0
        self.seg_rows      = 0
        self.pushed_rows   = 0
        self.limit         = 0
        self.stream_rows   = 0
        self.memory        = None
        self.stream_mask   = ALL
        self.waited        = -1
        self.hw_frame      = 0
        self.fork_id       = 0
        self.next_fork     = 1
        self.unknown       = False
        self.cycles        = 2000
        self.seq           = 0
        self.busy_until    = -1
        self.settle_key    = None
        self.notes         = 0
        self.command(OP_HEADER)
        self.segment(checked=True, apply=True)

    # ------------------------------------------------------------------------
    # Script records
    # ------------------------------------------------------------------------

    def command(self, opcode, a=0, b=0, c=0, d=0, option=0, field=0):
        self.commands.append([opcode, option, field, a & NONE, b & NONE, c & NONE, d & NONE])
        return len(self.commands) - 1

    def model(self):
        if self.unknown:
            raise ScenarioError("model state unknown after random traffic")
        return self.models[0]

    @property
    def frame(self):
        """Frames rendered in the segment so far."""
        return self.model().frame_count

    def note(self):
        self.notes += 1
        self.command(OP_NOTE, self.notes)

    def advance_hw(self, cycles):
        # The hardware frame moves only while rendering runs, and never past
        # the frame at which the stream limit holds it
        self.cycles += cycles
        if self.unknown or self.model().enable:
            self.hw_frame = min(self.hw_frame + cycles / N, max(self.hw_frame, self.limit - 2))

    # ------------------------------------------------------------------------
    # Segments and stream
    # ------------------------------------------------------------------------

    def segment(self, checked=True, apply=False):
        self.seg_base = len(self.expect)
        self.segment_index = self.command(OP_SEGMENT, self.seg_base, 0, self.seg_rows,
                                          (1 if checked else 0) | (2 if apply else 0))

    def close_segment(self):
        self.commands[self.segment_index][4] = len(self.expect) - self.seg_base

    def row(self, index):
        while len(self.rows) <= index:
            self.rows.append([(self.rand.randint(-128, 127), self.rand.randint(-128, 127))
                              for _ in range(N)])
        return self.rows[index]

    def set_limit(self, rows):
        if rows < self.pushed_rows:
            raise ScenarioError(f"limit {rows} below the {self.pushed_rows} rows already queued")
        self.limit = rows
        self.command(OP_LIMIT, rows)

    def hold(self):
        # The bench has offered at most about hw_frame + 5 rows, so a limit
        # eight rows past the latest frame the hardware can have reached
        # stops it at a frame the model knows.
        rows = max(self.pushed_rows, math.ceil(self.hw_frame) + 8)
        if rows < self.limit:
            self.set_limit(rows)

    def resume(self):
        self.set_limit(max(self.stream_rows, self.pushed_rows))

    def soon(self, margin=FB_LEAD + 4):
        """An epoch start frame the bench can still reach."""
        return math.ceil(self.hw_frame) + margin

    def set_mask(self, mask):
        if self.pushed_rows:
            raise ScenarioError("stream mask changes only before streaming starts")
        self.stream_mask = mask
        self.command(OP_MASK, mask)

    def force_rows(self, first, count, value):
        """Give rows first .. first + count - 1 of the segment one sample value."""
        if first < self.pushed_rows:
            raise ScenarioError("rows already queued")
        self.row(self.seg_rows + first + count)
        for r in range(first, first + count):
            self.rows[self.seg_rows + r] = [value] * N

    def set_samples(self, first, channel, samples):
        """Give one channel's samples (I, Q) from row 'first' of the segment on."""
        if first < self.pushed_rows:
            raise ScenarioError("rows already queued")
        self.row(self.seg_rows + first + len(samples))
        for r, value in enumerate(samples):
            self.rows[self.seg_rows + first + r][channel] = value

    def feed(self):
        # The writer takes at most frame + 4 samples per channel, so queueing
        # eight rows ahead of the frame count is the same as queueing all.
        top = min(self.limit, self.frame + 8)
        while self.pushed_rows < top:
            row = self.row(self.seg_rows + self.pushed_rows)
            for c in range(N):
                if (self.stream_mask >> c) & 1:
                    for m in self.models:
                        m.push_sample(c, *row[c])
            self.pushed_rows += 1

    def render(self):
        """Render one frame in every model; False when the frame is held."""
        self.feed()
        values = [m.render_frame() for m in self.models]
        if all(v is None for v in values):
            return False
        if any(v is None for v in values):
            raise ScenarioError("models disagree on a frame hold")
        self.feed()
        packed = [pack_output(v) for v in values]
        if len(packed) == 1:
            self.expect.append((0, packed[0], packed[0]))
        else:
            self.expect.append((self.fork_id, packed[0], packed[1]))
        return True

    def run_to(self, frame):
        while self.frame <= frame:
            if not self.render():
                raise ScenarioError(f"frame {self.frame} held while running to {frame}")

    def wait(self, frame):
        self.run_to(frame)
        if frame > self.waited:
            self.command(OP_WAITOUT, frame)
            self.advance_hw(max(0, (frame + 1 - self.hw_frame) * N))
            self.hw_frame = max(self.hw_frame, frame + 1)
            self.waited = frame

    def settle(self):
        """Stop the stream, render every frame it allows and see the hold."""
        if self.settle_key == self.state_key():
            return
        if self.model().enable:
            self.hold()
        while self.render():
            pass
        last = self.frame - 1
        if last > self.waited:
            self.wait(last)
        self.command(OP_CYCLES, SETTLE_WAIT)
        self.command(OP_COUNT, self.frame)
        self.advance_hw(SETTLE_WAIT)
        self.settle_key = self.state_key()

    def state_key(self):
        return (self.frame, self.limit, self.model().enable, self.model().chan_enable)

    def bad_samples(self, channel, count, data=0x7F80):
        self.command(OP_BAD, channel, count, data)
        for m in self.models:
            for _ in range(count):
                m.queue.appendleft((channel, 0, 0))

    # ------------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------------

    def write(self, addr, data, strobe=0xF, live=False, order=0, delay=0, resp=OKAY):
        if not live:
            self.settle()
        for m in self.models:
            m.write(addr, data, strobe)
        self.command(OP_WRITE, addr, data, strobe, resp, option=order, field=delay)
        self.advance_hw(AXI_CYCLES + 2 * delay)

    def write_words(self, buffer, channel, words, live=False):
        for w, value in enumerate(words):
            self.write(param_address(buffer, channel, w), value, live=live)

    def expected(self, addr):
        values = [m.read(addr) for m in self.models]
        mask = NONE
        for v in values[1:]:
            mask &= ~(v ^ values[0])
        return values[0], mask & NONE

    def read(self, addr, mask=NONE, delay=0, resp=OKAY):
        self.settle()
        value, agree = self.expected(addr)
        self.command(OP_READ, addr, value, mask & agree, resp, option=delay)
        self.advance_hw(AXI_CYCLES + 2 * delay)
        return value

    def read_live(self, addr, mask=NONE, window=72 // N):
        """Read while frames run; bits that change inside the window are masked."""
        if self.frame > self.waited + 1:
            self.wait(self.frame - 1)
        start = self.waited
        if self.frame != start + 1:
            raise ScenarioError(f"live read at frame {self.frame}, last wait {start}")
        value, agree = self.expected(addr)
        mask &= agree
        for _ in range(window + 1):
            if not self.render():
                raise ScenarioError("frame held inside a live read window")
            v, a = self.expected(addr)
            mask &= a & ~(v ^ value)
        self.command(OP_READL, addr, value, mask, start + window)
        self.advance_hw(AXI_CYCLES)
        return value, mask

    def read_either(self, addr, first, second):
        self.command(OP_READE, addr, first, second)
        self.advance_hw(AXI_CYCLES)

    def write_then_read(self, addr, data, delay=0):
        """Write and read presented together; BREADY waits 'delay' cycles."""
        self.settle()
        for m in self.models:
            m.write(addr, data)
        value, _ = self.expected(addr)
        self.command(OP_WREAD, addr, data, value, addr, option=delay)
        self.advance_hw(2 * AXI_CYCLES)

    def switch_write(self, addr, data, window=96 // N):
        """Live write whose effect lands in a frame the vectors leave open."""
        if len(self.models) != 1:
            raise ScenarioError("one fork at a time")
        if self.frame != self.waited + 1:
            raise ScenarioError("switch write must follow a wait")
        fork = self.next_fork
        self.next_fork += 1
        self.command(OP_FORK, FORK_SWITCH, option=fork)
        changed = copy.deepcopy(self.models[0])
        changed.write(addr, data)
        self.models = [self.models[0], changed]
        self.fork_id = fork
        self.command(OP_WRITE, addr, data, 0xF, OKAY)
        self.advance_hw(AXI_CYCLES)
        for _ in range(window):
            if not self.render():
                raise ScenarioError("frame held inside a switch window")
        self.models = [changed]
        self.fork_id = 0

    # ------------------------------------------------------------------------
    # Feedback
    # ------------------------------------------------------------------------

    def word(self, dp=(0, 0, 0), dv=(0, 0, 0), seq=None):
        if seq is None:
            seq = self.seq
            self.seq = (self.seq + 1) % 16
        return pack_feedback(dp, dv, seq)

    def random_word(self, span=40, vspan=200, seq=None):
        dp = tuple(self.rand.randint(-span, span) for _ in range(3))
        dv = tuple(self.rand.randint(-vspan, vspan) for _ in range(3))
        return self.word(dp, dv, seq)

    def feedback(self, word, start, slot=6):
        """Feedback accepted in frame start - 1, slot 'slot', epoch at start."""
        accept = start - 1
        if not 0 <= slot < N:
            raise ScenarioError(f"slot {slot} outside the frame")
        if self.frame > accept:
            raise ScenarioError(f"model already past frame {accept}")
        if self.hw_frame > accept - FB_LEAD - 1:
            raise ScenarioError(f"bench too late for feedback in frame {accept} (about frame {self.hw_frame:.1f})")
        self.run_to(accept - 1)
        latency = self.model().loop_latency
        for m in self.models:
            if not m.feedback(word):
                raise ScenarioError(f"engine busy at frame {accept}")
        affected = start + latency
        busy_end = start + latency + (N - 1) * R
        self.command(OP_FB, accept, word >> 32, word, affected, option=slot, field=busy_end)
        self.busy_until = busy_end
        self.hw_frame = accept + slot / N
        return affected

    def feedback_now(self, word):
        """Feedback presented at once, with no frame check (rendering stopped)."""
        for m in self.models:
            if not m.feedback(word):
                raise ScenarioError("engine busy")
        self.command(OP_FB, NONE, word >> 32, word, NONE)
        self.advance_hw(8)

    def feedback_during_hold(self, word):
        """Presented while the next frame is held; its epoch starts there."""
        self.settle()
        if not self.model().enable:
            raise ScenarioError("feedback during a hold needs rendering enabled")
        for m in self.models:
            if not m.feedback(word, during_hold=True):
                raise ScenarioError("engine busy during the hold")
        start = self.frame
        latency = self.model().loop_latency
        busy_end = start + latency + (N - 1) * R
        self.command(OP_FBGAP, start, word >> 32, word, start + latency, field=busy_end)
        self.busy_until = busy_end
        self.advance_hw(8)
        return start

    def feedback_held(self, word, after):
        """Presented after frame 'after' has left while the engine is busy."""
        if self.hw_frame > after + 1:
            raise ScenarioError(f"bench too late for a word held after frame {after} (about frame {self.hw_frame:.1f})")
        self.wait(after)
        latency = self.model().loop_latency
        frame = after + 1
        while True:
            if frame > after + 200:
                raise ScenarioError("held feedback never accepted")
            self.run_to(frame - 1)
            accepted = [m.feedback(word) for m in self.models]
            if all(accepted):
                break
            if any(accepted):
                raise ScenarioError("models disagree on fb_ready")
            frame += 1
        if frame == after + 1:
            raise ScenarioError("engine not busy when the held word was presented")
        start = frame + 1
        busy_end = start + latency + (N - 1) * R
        self.command(OP_FBHOLD, frame, word >> 32, word, start + latency, field=busy_end)
        self.busy_until = busy_end
        self.hw_frame = frame + 0.5
        return frame

    # ------------------------------------------------------------------------
    # Resets and random traffic
    # ------------------------------------------------------------------------

    def _finish_segment(self, ahead=6):
        if not self.unknown:
            for _ in range(ahead):
                if not self.render():
                    break
        self.close_segment()

    def _new_segment(self):
        self.models = [self.models[0]]
        self.fork_id = 0
        for m in self.models:
            m.reset()
        self.unknown = False
        self.memory = None
        self.settle_key = None
        self.pushed_rows = 0
        self.waited = -1
        self.hw_frame = 0
        self.busy_until = -1
        self.seq = 0

    def core_reset(self, variant=0, length=20, addr=LOOP_LATENCY, cut_addr=None,
                   stage_word=None, stage_value=0):
        memory = self.memory if self.unknown else list(self.models[0].memory)
        self._finish_segment()
        self.segment(checked=True)
        if stage_word is not None or variant & 0x08:
            word = stage_word or 0
            self.command(OP_STAGE, 0, word >> 32, word, stage_value)
        if memory is not None:
            self.models[0].memory = memory
        self._new_segment()
        want = self.models[0].read(addr)
        self.command(OP_CRESET, length, addr, want, cut_addr or 0, option=variant)
        self.advance_hw(4 * length + 4 * AXI_CYCLES)
        if variant & 0x10:
            if not self.models[0].feedback(stage_word):
                raise ScenarioError("engine busy after a core reset")

    def both_reset(self, length=8, addr=CONFIG, variant=2):
        memory = self.memory if self.unknown else list(self.models[0].memory)
        self._finish_segment()
        self.segment(checked=True)
        if memory is not None:
            self.models[0].memory = memory
        self._new_segment()
        want = self.models[0].read(addr)
        self.command(OP_BRESET, length, addr, want, option=variant)
        self.advance_hw(4 * length + 2 * AXI_CYCLES)

    def axi_reset(self, variant=0, length=8, cut_addr=0, addr=CONFIG, stage_value=0):
        if variant & 0x04:
            self.command(OP_STAGE, 0, 0, 0, stage_value)
        want = self.models[0].read(addr) if not self.unknown else 0
        self.command(OP_ARESET, length, addr, want, cut_addr, option=variant)
        self.advance_hw(4 * length + 3 * AXI_CYCLES)

    def timed_reset(self, axi, frame, offset, write_at, addr, value, check_addr):
        """Minimum-length reset in cycle S1(frame) + offset, with a write to a
        free word presented in cycle S1(frame) + write_at. The bench writes
        the word again afterwards, so it holds the new value."""
        # The bench places the reset from the output of frame - FB_LEAD - 1,
        # which leaves 25 cycles before the first S1 cycle of 'frame'.
        if self.hw_frame >= frame - FB_LEAD or min(offset, write_at) < -20:
            raise ScenarioError(f"bench too late for a reset in frame {frame} (about frame {self.hw_frame:.1f})")
        if check_addr == addr:
            raise ScenarioError("the word read after the reset is the cut word")
        index = (addr - 0x400) >> 2
        old = self.model().memory[index]
        later = max(offset, write_at)
        self.run_to(frame + later // N + 2)
        if axi:
            want = self.model().read(check_addr)
            self.command(OP_STAGE, 0, check_addr, want, old)
            self.command(OP_TRESET, frame, offset, addr, value, option=1, field=write_at & 0xFFFF)
            for m in self.models:
                m.write(addr, value)
            spent = later + 2 * 8 + 3 * AXI_CYCLES
            self.cycles += spent
            self.hw_frame = max(self.hw_frame, frame + spent / N)
            return
        memory = list(self.models[0].memory)
        memory[index] = value
        self._finish_segment()
        self.segment(checked=True)
        self.models[0].memory = memory
        self._new_segment()
        want = self.models[0].read(check_addr)
        self.command(OP_STAGE, 0, check_addr, want, old)
        self.command(OP_TRESET, frame, offset, addr, value, option=0, field=write_at & 0xFFFF)
        self.advance_hw(frame * N + later + 2 * 8 + 3 * AXI_CYCLES)

    def sweep(self, kind, addr_a, addr_b, span=0):
        self.command(OP_SWEEP, addr_a, addr_b, span, option=kind)
        self.advance_hw(20 * (3 * AXI_CYCLES + 20))

    def core_sweep(self, kind, cut_addr, spare_addr, base, span=0):
        """Core resets swept over a transfer; the bench rewrites the cut word's neighbours."""
        if self.model().enable or self.pushed_rows:
            raise ScenarioError("core reset sweep only before rendering")
        self.command(OP_CSWEEP, cut_addr, spare_addr, base, span, option=kind)
        index = (cut_addr - 0x400) >> 2
        for b in range(8):
            self.model().memory[index ^ (1 << b)] = base ^ (0x0101_0101 * (b + 1))
        self.advance_hw(20 * 400)

    def stop_sweep(self, attempts, lead=6):
        """Enable cleared at consecutive core cycles; the frame sequence is unchanged."""
        self.wait(math.ceil(self.hw_frame))
        self.command(OP_STOP, attempts, lead)
        self.advance_hw(attempts * 400)

    def clear_sweep(self, addr, attempts, lead=6):
        """W1C of all bits at consecutive core cycles while frames run."""
        self.wait(math.ceil(self.hw_frame))
        probe = copy.deepcopy(self.model())
        probe.write(addr, NONE)
        values = []
        for _ in range(3):
            if probe.render_frame() is None:
                raise ScenarioError("frame held in a clear sweep")
            values.append(probe.read(addr))
        if len(set(values[1:])) != 1:
            raise ScenarioError("flags still changing in a clear sweep")
        self.command(OP_CLEAR, addr, attempts, values[-1], ALL, option=lead)
        self.model().write(addr, NONE)
        self.advance_hw(attempts * 300)
        return values[-1]

    def random_traffic(self, cycles, core):
        if core:
            # Random traffic writes only registers and free parameter words
            self.memory = list(self.model().memory)
            self._finish_segment()
            self.unknown = True
        self.command(OP_RANDOM, cycles, option=1 if core else 0)
        self.advance_hw(cycles + 4 * AXI_CYCLES)

    # ------------------------------------------------------------------------
    # Figures and output
    # ------------------------------------------------------------------------

    def throughput(self, first, last):
        self.wait(last)
        self.command(OP_TPFIG, first, last)

    def latency_figure(self):
        self.command(OP_LATFIG)

    def end(self):
        if not self.unknown:
            self.settle()
        self.close_segment()
        self.command(OP_END)
        self.commands[0][3] = int(2 * self.cycles + 20000)

    def write_files(self):
        VECTORS.mkdir(parents=True, exist_ok=True)
        header = f"// generated by tb/gen_vectors.py from model/rre_model.py, test {self.name}; do not edit\n"
        with open(VECTORS / f"{self.name}.cmd.hex", "w") as out:
            out.write(header)
            for op, option, field, a, b, c, d in self.commands:
                out.write(f"{field:04x}{option:02x}{op:02x}{a:08x}{b:08x}{c:08x}{d:08x}\n")
        with open(VECTORS / f"{self.name}.row.hex", "w") as out:
            out.write(header)
            for row in self.rows:
                out.write("".join(f"{i & 0xFF:02x}{q & 0xFF:02x}" for i, q in reversed(row)) + "\n")
        with open(VECTORS / f"{self.name}.exp.hex", "w") as out:
            out.write(header)
            for fork, a, b in self.expect:
                out.write(f"{fork:02x}{a:08x}{b:08x}\n")
        if len(self.commands) > 8192 or len(self.rows) > 4096 or len(self.expect) > 16384:
            raise ScenarioError("vectors exceed the bench's memories")
        print(f"{self.name:12s} {len(self.commands):5d} commands {len(self.rows):5d} rows "
              f"{len(self.expect):5d} frames, about {self.cycles:7.0f} cycles")


# ----------------------------------------------------------------------------
# Trajectories and set-up
# ----------------------------------------------------------------------------

def delay_word(samples):
    return int(round(samples * (1 << 24)))


def rate_word(samples_per_frame):
    return int(round(samples_per_frame * (1 << 44)))


def random_channel(rand, low=3.0, high=56.0, gain_low=0.25, gain_high=0.7, u_span=4000):
    return dict(
        c0=delay_word(rand.uniform(low, high)),
        c1=rand.randint(-60_000_000, 60_000_000),
        c2=rand.randint(-(1 << 26), 1 << 26),
        c3=rand.randint(-(1 << 22), 1 << 22),
        u=tuple(rand.randint(-u_span, u_span) for _ in range(3)),
        gain=rand.randint(int(gain_low * 65536), int(gain_high * 65536)))


def carrier_word(rand):
    return int(rand.uniform(120.0, 160.0) * (1 << 23))


# ----------------------------------------------------------------------------
# Rounding ties of the interpolator
# ----------------------------------------------------------------------------

# Each rhe() in the interpolator finds its tie from the trailing zeros of the
# two products' operands, t in the first and half - t in mu.
TIE_HALVES = {"h3": 7, "h2": 11, "y": 15}


def trailing_zeros(value):
    return (value & -value).bit_length() - 1 if value else None


def farrow_missing_tie(taps, mu, stage, most):
    """Interpolator that rounds a tie of 'stage' half up when t <= most."""
    xm, x0, x1, x2 = taps
    c3 = -xm + 3 * x0 - 3 * x1 + x2
    c2 = 3 * xm - 6 * x0 + 3 * x1
    c1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    c0 = 6 * x0

    def rounded(name, first, total, shift):
        t = trailing_zeros(first)
        if name == stage and t is not None and t <= most and t + trailing_zeros(mu) == TIE_HALVES[name]:
            return (total + (1 << (shift - 1))) >> shift
        return rhe(total, shift)

    h3 = rounded("h3", c3, c3 * mu + (c2 << 12), 8)
    h2 = rounded("h2", h3, h3 * mu + (c1 << 16), 12)
    return rounded("y", h2, h2 * mu + (c0 << 16), 16)


def tie_patterns(rand, stage, count):
    """mu and tap patterns whose Y changes when the tie of 'stage' with the
    fewest trailing zeros in the first operand is missed."""
    half = TIE_HALVES[stage]
    for t in range(half + 1):
        k = half - t
        if k > 11:
            continue
        for odd in range(1, 4096 >> k, 2):
            mu = odd << k
            found = []
            for _ in range(40000):
                taps = tuple(rand.randint(-128, 127) for _ in range(4))
                if farrow_missing_tie(taps, mu, stage, t) != farrow(taps, mu):
                    found.append(taps)
                    if len(found) == count:
                        return mu, t, found
    raise ScenarioError(f"no rounding tie found for {stage}")


TIE_SHIFTS = {"h3": 8, "h2": 12, "y": 16}
OPERAND_MASK = (1 << 18) - 1


def lowest_one(value):
    value &= OPERAND_MASK
    return value & -value


def farrow_forced_tie(taps, mu, stage, bit):
    """Interpolator whose tie search in 'stage' also takes bit 'bit' of mu as
    its lowest one, so it can report a tie where there is none."""
    xm, x0, x1, x2 = taps
    c3 = -xm + 3 * x0 - 3 * x1 + x2
    c2 = 3 * xm - 6 * x0 + 3 * x1
    c1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    c0 = 6 * x0

    def rounded(name, first, total):
        shift = TIE_SHIFTS[name]
        first_low = lowest_one(first)
        mu_low = lowest_one(mu)
        if name == stage:
            mu_low |= 1 << bit
        tie = any((first_low >> j) & 1 and (mu_low >> (shift - 1 - j)) & 1 for j in range(shift))
        value = (total + (1 << (shift - 1))) >> shift
        return value & ~1 if tie else value

    h3 = rounded("h3", c3, c3 * mu + (c2 << 12))
    h2 = rounded("h2", h3, h3 * mu + (c1 << 16))
    return rounded("y", h2, h2 * mu + (c0 << 16))


def first_operand(taps, mu, stage):
    xm, x0, x1, x2 = taps
    c3 = -xm + 3 * x0 - 3 * x1 + x2
    if stage == "h3":
        return c3
    c2 = 3 * xm - 6 * x0 + 3 * x1
    h3 = rhe(c3 * mu + (c2 << 12), 8)
    if stage == "h2":
        return h3
    c1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    return rhe(h3 * mu + (c1 << 16), 12)


def false_tie_patterns(rand, stage, bit, count):
    """mu and tap patterns whose Y changes when the tie search of 'stage'
    takes bit 'bit' of mu as set. The first operand then has exactly
    TIE_SHIFTS - 1 - bit trailing zeros, and mu's lowest one lies elsewhere.
    The operand moves almost monotonically with x_2, so a draw of x_-1, x_0
    and x_1 is scanned over every x_2 only when its range can hold such a
    value."""
    zeros = TIE_SHIFTS[stage] - 1 - bit
    for _ in range(40):
        mu = rand.randint(1, 4095)
        if lowest_one(mu) == 1 << bit:
            continue
        found = []
        for _ in range(4000):
            head = [rand.randint(-128, 127) for _ in range(3)]
            ends = [first_operand((*head, x2), mu, stage) for x2 in (-128, 127)]
            odd = -(-(min(ends) - 64) >> zeros)
            odd += 1 - (odd & 1)
            if odd << zeros > max(ends) + 64:
                continue
            for x2 in range(-128, 128):
                taps = (*head, x2)
                if trailing_zeros(first_operand(taps, mu, stage)) != zeros:
                    continue
                if farrow_forced_tie(taps, mu, stage, bit) != farrow(taps, mu):
                    found.append(taps)
                    break
            if len(found) == count:
                return mu, found
    raise ScenarioError(f"no false tie found for bit {bit} of mu in {stage}")


def check_constants(s):
    """Reads whose values the specification fixes, also checked here."""
    if s.read(CONFIG) != CONFIG_VALUE:
        raise ScenarioError("model CONFIG differs from the specification")
    if s.read(LOOP_LATENCY) != E:
        raise ScenarioError("model LOOP_LATENCY reset differs from E")


def load_buffer(s, buffer, channels, free_words=False, live=False):
    for c, params in enumerate(channels):
        words = channel_words(**params)
        if free_words:
            words[6] = s.rand.getrandbits(32)
            words[7] = s.rand.getrandbits(32)
            s.write_words(buffer, c, words, live=live)
        else:
            s.write_words(buffer, c, words[:6], live=live)


def configure(s, latency, carrier, thresh=0x0100, ref0=0, ref1=0, enable_mask=ALL):
    s.write(LOOP_LATENCY, latency)
    s.write(CARRIER_K, carrier)
    s.write(MISS_THRESH, thresh)
    s.write(REF_FRAME0, ref0)
    s.write(REF_FRAME1, ref1)
    s.write(CHAN_ENABLE, enable_mask)


def start(s, rows):
    """Prefill four rows with rendering disabled, then enable and stream."""
    s.stream_rows = rows
    if s.limit < 4:
        s.set_limit(4)
    s.write(CTRL, 1)
    s.set_limit(rows)


def swap_in(s, buffers, active, changes=1, ref=None):
    """Rewrite channels of the inactive buffer while rendering, request a swap."""
    inactive = 1 - active
    for c in s.rand.sample(range(N), changes):
        params = random_channel(s.rand)
        buffers[inactive][c] = params
        words = channel_words(**params)
        for w in (0, 1, 5):
            s.write(param_address(inactive, c, w), words[w], live=True)
    if ref is not None:
        s.write(REF_FRAME1 if inactive else REF_FRAME0, ref, live=True)
    s.write(CTRL, 3, live=True)
    return inactive


def busy_frames(latency):
    return latency + (N - 1) * R + 2


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload():
    s = Scenario("workload", 101)
    check_constants(s)
    buffers = [[random_channel(s.rand) for _ in range(N)] for _ in range(2)]
    load_buffer(s, 0, buffers[0])
    load_buffer(s, 1, buffers[1])
    latency = 12
    configure(s, latency, carrier_word(s.rand), thresh=0x0010, ref0=0, ref1=300)
    frames = 1200
    start(s, frames + 3)
    active = 0
    epoch = 8
    swaps = 0
    while epoch + busy_frames(latency) + 4 < frames:
        if swaps % 2 == 1:
            active = swap_in(s, buffers, active, ref=epoch + s.rand.randint(-200, 200))
        swaps += 1
        epoch = max(epoch, s.soon())
        s.feedback(s.random_word(), epoch, slot=s.rand.randint(0, N - 1))
        epoch += busy_frames(latency) + s.rand.randint(3, 25)
        s.wait(epoch - 45)
    s.throughput(10, frames - 1)
    s.settle()
    for addr in [UNDERRUN_FLAGS, STATUS, LOADED, MISS_FLAGS, RANGE_FLAGS, FRAME_COUNT]:
        s.read(addr)
    if s.model().underrun_flags:
        raise ScenarioError("workload underruns in the model")
    s.end()
    return s


def isolate_channels(s):
    """One-hot enable windows, one channel each, across an epoch's loads."""
    for c in range(N):
        s.write(CHAN_ENABLE, 1 << c)
        s.set_limit(s.limit + 4)
    s.write(CHAN_ENABLE, ALL)
    s.resume()


def run_loop(name, latency, seed, epochs):
    s = Scenario(name, seed)
    check_constants(s)
    buffers = [[random_channel(s.rand) for _ in range(N)] for _ in range(2)]
    load_buffer(s, 0, buffers[0])
    load_buffer(s, 1, buffers[1])
    configure(s, latency, carrier_word(s.rand), thresh=0x0040, ref0=0, ref1=200)
    slots = [0, N - 1, 5, 1, N - 2, 3, 7, 2, 4, 6, 0, 5, 3]
    frames = 3000
    start(s, frames)
    active = 0
    epoch = 8
    for e in range(epochs):
        # Epoch 3 is stale: no swap request, same buffer from its reference
        if e % 2 == 1 and e != 3:
            active = swap_in(s, buffers, active, ref=epoch - s.rand.randint(0, 400))
        epoch = max(epoch, s.soon())
        s.feedback(s.random_word(span=60), epoch, slot=slots[e % len(slots)])
        if e in (2, epochs - 2):
            s.run_to(epoch + latency)
            isolate_channels(s)
            epoch = max(epoch + busy_frames(latency), s.soon(6)) + s.rand.randint(3, 30)
        else:
            epoch += busy_frames(latency) + s.rand.randint(3, 30)
            s.wait(epoch - 30)
    s.run_to(epoch + 4)
    s.settle()
    for addr in [STATUS, LOADED, MISS_FLAGS, RANGE_FLAGS, UNDERRUN_FLAGS]:
        s.read(addr)
    s.latency_figure()
    s.end()
    return s


def run_delay_sweep():
    s = Scenario("delay_sweep", 303)
    check_constants(s)
    latency = E
    # Start delay in samples and rate in DQ steps (2^-12 samples) per frame
    plans = [
        [(3 / 4096, -0.4), (59 - 12 / 4096, 0.4), (1 - 10 / 4096, 0.3), (-20 / 4096, 0.45),
         (59 + 20 / 4096, -0.45), (0.0, 0.0), (59.0, 0.0), (23.5, 0.49)],
        [(59 - 3 / 4096, 0.3), (2 / 4096, -0.3), (1 + 10 / 4096, -0.3), (59 + 1 / 4096, 0.0),
         (-1 / 4096, 0.0), (0.5, 0.49), (58.999, 0.1), (33.25, -0.49)],
    ]
    refs = [14, 150]
    for b, plan in enumerate(plans):
        channels = []
        for c, (delay, rate) in enumerate(plan):
            # The reference frame is channel 0's load frame
            c1 = int(round(rate * (1 << 32)))
            c0 = delay_word(delay) - int(round(c1 * c * R / (1 << 20)))
            channels.append(dict(c0=c0, c1=c1, c2=0, c3=0,
                                 u=(s.rand.randint(-6000, 6000), s.rand.randint(-6000, 6000), 0),
                                 gain=40000 + 1000 * c))
        load_buffer(s, b, channels)
    configure(s, latency, carrier_word(s.rand), thresh=0x0800, ref0=refs[0], ref1=refs[1])
    frames = 3000
    start(s, frames)

    def flags_and_clear(status=False):
        s.settle()
        s.read(RANGE_FLAGS)
        s.read(UNDERRUN_FLAGS)
        if status:
            s.read(STATUS)
            s.write(STATUS, 0xF00)
        s.write(RANGE_FLAGS, ALL)
        s.write(UNDERRUN_FLAGS, ALL)
        s.resume()

    # Epoch 0 loads buffer 0 from its reference frame
    s.feedback(s.word(), refs[0] - latency, slot=4)
    s.run_to(refs[0] + 80)
    flags_and_clear()

    # Epoch 1 swaps to buffer 1
    s.write(CTRL, 3, live=True)
    s.feedback(s.word(), refs[1] - latency, slot=7)
    s.run_to(refs[1] + 100)
    flags_and_clear()

    # Epoch 2 reuses buffer 1 with position jumps across the range edges
    jumps = s.feedback(s.word(dp=(300, -250, 0)), s.soon(), slot=1)
    s.run_to(jumps + (N - 1) * R + 30)
    flags_and_clear(status=True)

    # Epoch 3 swaps to buffer 0 with its reference far behind, so t clamps
    s.write(REF_FRAME0, (s.frame - 40000) & NONE)
    s.resume()
    s.write(CTRL, 3, live=True)
    clamped = s.feedback(s.word(), s.soon(), slot=5)
    s.run_to(clamped + (N - 1) * R + 10)
    flags_and_clear(status=True)

    # Epoch 3 again without a swap, its reference now far ahead, so t clamps
    # at its low end
    s.write(REF_FRAME0, (s.frame + 40000) & NONE)
    s.resume()
    ahead = s.feedback(s.word(), s.soon(), slot=2)
    s.run_to(ahead + (N - 1) * R + 10)
    flags_and_clear(status=True)

    # Epoch 4: extreme coefficients and carrier ratio saturate the engine's
    # terms, with most delays still in range. Channel 6's line of sight is
    # reversed, so its delay saturates at the top.
    top = (1 << 31) - 1
    for c in range(N):
        sign = 1 if c % 2 == 0 else -1
        params = dict(c0=delay_word(14 + 3 * c) * sign if c < 6 else sign * top,
                      c1=top if sign > 0 else -top - 1, c2=top if sign > 0 else -top - 1,
                      c3=top if c % 4 < 2 else -top - 1, u=(32767, -32768, 32767), gain=0xFFFF)
        if c == 6:
            params["u"] = (-32768, 32767, -32768)
        if sign < 0 and c < 6:
            params["c0"] = delay_word(30 + 2 * c)
        s.write_words(1, c, channel_words(**params)[:6], live=True)
    s.write(CARRIER_K, 0x7FFF_FFFF, live=True)
    epoch = s.soon(8)
    s.write(REF_FRAME1, (epoch + latency - 20000) & NONE, live=True)
    s.write(CTRL, 3, live=True)
    epoch = max(epoch, s.soon())
    extreme = s.feedback(s.word(dp=(511, -512, 511), dv=(511, -512, 511)), epoch, slot=0)
    s.run_to(extreme + (N - 1) * R + 20)

    # Epoch 5: full gain at zero phase on full-scale constant samples drives
    # the output sum into saturation, positive and then negative
    for c in range(N):
        s.write_words(0, c, channel_words(c0=delay_word(10), u=(0, 0, 0), gain=0xFFFF)[:6], live=True)
    s.write(CARRIER_K, 0, live=True)
    epoch = s.soon(10)
    s.write(REF_FRAME0, epoch + latency, live=True)
    s.write(CTRL, 3, live=True)
    epoch = max(epoch, s.soon())
    loads = epoch + latency
    s.force_rows(loads + 8, 24, (127, 127))
    s.force_rows(loads + 32, 24, (-128, -128))
    s.feedback(s.word(), epoch, slot=6)
    s.run_to(loads + 60)
    saturated = [v for _, v, _ in s.expect[-40:]]
    if 0x7FFF7FFF not in saturated or 0x80008000 not in saturated:
        raise ScenarioError("output never saturates in both directions")

    # Epoch 6: constant delays at fractions chosen so that each rounding of
    # the interpolator meets a tie that only the trailing zeros of its
    # operands can find, on each lane of each channel
    stages = ["h3", "h2", "y"] * 3
    plans = [tie_patterns(s.rand, stages[c], 8) for c in range(N)]
    for c, (mu, _, _) in enumerate(plans):
        s.write_words(1, c, channel_words(c0=(4096 * 10 - mu) << 12, u=(0, 0, 0), gain=0x4000)[:6], live=True)
    epoch = s.soon(10)
    s.write(REF_FRAME1, epoch + latency, live=True)
    s.write(CTRL, 3, live=True)
    epoch = max(epoch, s.soon())
    loads = epoch + latency
    first = loads + (N - 1) * R + 16
    for c, (_, _, taps) in enumerate(plans):
        samples = []
        for b in range(4):
            samples += list(zip(taps[2 * b], taps[2 * b + 1]))
        s.set_samples(first, c, samples)
    s.feedback(s.word(), epoch, slot=3)
    hits = set()
    s.run_to(first)
    for _ in range(30):
        if not s.render():
            raise ScenarioError("frame held in the tie epoch")
        for trace in s.model().last_slots:
            stage = stages[trace.channel]
            _, t, _ = plans[trace.channel]
            for lane, taps, y in (("I", trace.taps_i, trace.y_i), ("Q", trace.taps_q, trace.y_q)):
                if farrow_missing_tie(taps, trace.mu, stage, t) != y:
                    hits.add((trace.channel, lane))
    if len(hits) != 2 * N:
        raise ScenarioError(f"rounding ties met on {sorted(hits)} only")

    # Epoch 7: the same with fractions and taps where a tie search that
    # took one low bit of mu as its lowest one would round a result that is
    # no tie to even, on each lane of each channel
    forced = [("y", 1), ("y", 2), ("y", 3), ("y", 4), ("h2", 1), ("h2", 2), ("h3", 1), ("h3", 2)]
    plans = [false_tie_patterns(s.rand, stage, bit, 8) for stage, bit in forced]
    for c, (mu, _) in enumerate(plans):
        s.write_words(0, c, channel_words(c0=(4096 * 10 - mu) << 12, u=(0, 0, 0), gain=0x4000)[:6], live=True)
    epoch = s.soon(10)
    s.write(REF_FRAME0, epoch + latency, live=True)
    s.write(CTRL, 3, live=True)
    epoch = max(epoch, s.soon())
    loads = epoch + latency
    first = loads + (N - 1) * R + 16
    for c, (_, taps) in enumerate(plans):
        samples = []
        for b in range(4):
            samples += list(zip(taps[2 * b], taps[2 * b + 1]))
        s.set_samples(first, c, samples)
    s.feedback(s.word(), epoch, slot=1)
    hits = set()
    s.run_to(first)
    for _ in range(30):
        if not s.render():
            raise ScenarioError("frame held in the false tie epoch")
        for trace in s.model().last_slots:
            stage, bit = forced[trace.channel]
            for lane, taps, y in (("I", trace.taps_i, trace.y_i), ("Q", trace.taps_q, trace.y_q)):
                if farrow_forced_tie(taps, trace.mu, stage, bit) != y:
                    hits.add((trace.channel, lane))
    if len(hits) != 2 * N:
        raise ScenarioError(f"false ties met on {sorted(hits)} only")
    s.settle()
    s.read(RANGE_FLAGS)
    s.read(UNDERRUN_FLAGS)
    s.read(STATUS)
    s.read(MISS_FLAGS)
    s.end()
    return s


def run_axi_regs():
    s = Scenario("axi_regs", 404)
    regs = [CTRL, STATUS, CHAN_ENABLE, LOOP_LATENCY, MISS_THRESH, CARRIER_K, REF_FRAME0,
            REF_FRAME1, FRAME_COUNT, MISS_FLAGS, RANGE_FLAGS, UNDERRUN_FLAGS, LOADED, CONFIG,
            0x038, 0x03C, 0x040, 0x100, 0x3FC, 0x800, 0xA00, 0xFFC]

    # Reset values
    for addr in regs:
        s.read(addr)
    check_constants(s)

    # Read and write, strobes, read-only and reserved bits
    for addr in [CHAN_ENABLE, LOOP_LATENCY, MISS_THRESH, CARRIER_K, REF_FRAME0, REF_FRAME1]:
        s.write(addr, NONE)
        s.read(addr)
        s.write(addr, 0)
        s.read(addr)
        for strobe in (0x1, 0x2, 0x4, 0x8, 0x6, 0x9):
            s.write(addr, s.rand.getrandbits(32), strobe)
            s.read(addr)
    for value in (0, 1, 3, 4, 5, 17, 60, 61, 62, 0x7F, 0xFF, 0x1FF, 0x10014):
        s.write(LOOP_LATENCY, value)
        s.read(LOOP_LATENCY)
    s.write(LOOP_LATENCY, 25, strobe=0xE)
    s.read(LOOP_LATENCY)
    for addr in [STATUS, FRAME_COUNT, LOADED, CONFIG, MISS_FLAGS, RANGE_FLAGS, UNDERRUN_FLAGS]:
        s.write(addr, NONE)
        s.read(addr)
    for addr in [0x038, 0x03C, 0x040, 0x3FC, 0x800, 0xFFC]:
        s.write(addr, 0x1234_5678)
        s.read(addr)
    s.write(CTRL, 0x2, strobe=0xE)
    s.read(CTRL)

    # Both parameter buffers, every word, with every AW and W order, then
    # byte strobes and address aliases
    words = [s.rand.getrandbits(32) for _ in range(256)]
    for i, value in enumerate(words):
        s.write(0x400 + 4 * i, value, order=i % 3, delay=(i // 3) % 3)
    for i in range(256):
        s.read(0x400 + 4 * i, delay=i % 3)
    for i in s.rand.sample(range(256), 24):
        s.write(0x400 + 4 * i, s.rand.getrandbits(32), strobe=s.rand.randint(1, 15))
        s.read(0x400 + 4 * i)
    s.write(0x800 + 4 * 7, 0xDEAD_BEEF)
    s.read(0x400 + 4 * 7)
    s.read(0x400 + 4 * 9 + 1)
    s.read(CHAN_ENABLE + 3)
    s.write_then_read(REF_FRAME1, 0x0BAD_F00D)
    s.write_then_read(0x400 + 4 * 200, 0x1357_9BDF)
    s.write_then_read(CARRIER_K, 0x0123_4567, delay=12)
    s.write_then_read(0x400 + 4 * 201, 0x2468_ACE0, delay=12)

    # Rendering; channel 7 is neither streamed nor enabled, and channel 5
    # sits beyond the delay range
    buffers = [[random_channel(s.rand) for _ in range(N)] for _ in range(2)]
    buffers[0][5]["c0"] = delay_word(59.5)
    buffers[0][5]["c1"] = 0
    load_buffer(s, 0, buffers[0], free_words=True)
    load_buffer(s, 1, buffers[1], free_words=True)
    latency = 6
    configure(s, latency, carrier_word(s.rand), thresh=0x0002, ref0=0, ref1=100, enable_mask=ALL >> 1)
    s.set_mask(ALL >> 1)
    s.read(STATUS)
    frames = 3000
    start(s, frames)
    s.wait(4)
    s.read_live(STATUS)
    s.read_live(FRAME_COUNT)

    # Epoch 0 from buffer 0, stale since no swap is pending
    first = s.feedback(s.word(), s.soon(), slot=3)
    s.wait(first - 3)
    s.read_live(STATUS)
    s.run_to(first + (N - 1) * R + 4)
    s.settle()
    for addr in [STATUS, LOADED, MISS_FLAGS, RANGE_FLAGS, UNDERRUN_FLAGS, FRAME_COUNT]:
        s.read(addr)
    s.resume()

    # Swap request, taken by epoch 1, which then uses buffer 1
    s.wait(s.frame + 1)
    s.write(CTRL, 3, live=True)
    s.write(CTRL, 1, live=True)
    s.wait(math.ceil(s.hw_frame))
    s.read_live(CTRL)
    s.read_live(STATUS)
    second = s.feedback(s.word(dp=(40, -30, 20)), s.soon(), slot=6)
    s.run_to(second + (N - 1) * R + 4)
    s.settle()
    for addr in [CTRL, STATUS, LOADED, MISS_FLAGS, RANGE_FLAGS, UNDERRUN_FLAGS]:
        s.read(addr)

    # Flags: bad channel, dropped feedback, sequence error, then W1C
    s.bad_samples(13, 3)
    s.write(CTRL, 0)
    s.feedback_now(s.word(seq=9))
    s.write(CTRL, 1)
    s.resume()
    third = s.feedback(s.word(seq=5), s.soon(), slot=0)
    s.run_to(third + (N - 1) * R + 4)
    s.settle()
    s.read(STATUS)
    s.write(STATUS, 0x0000_0100, strobe=0x1)
    s.read(STATUS)
    s.write(STATUS, 0x0000_0300, strobe=0x2)
    s.read(STATUS)
    s.write(STATUS, 0xFFFF_FFFF)
    s.read(STATUS)
    s.write(MISS_FLAGS, 0x0F)
    s.read(MISS_FLAGS)
    s.write(MISS_FLAGS, ALL)
    s.read(MISS_FLAGS)

    # W1C against flags set again in every frame: the underrun of the
    # missing channel and the range flag of channel 5
    s.resume()
    s.wait(s.frame + 1)
    s.write(UNDERRUN_FLAGS, ALL, live=True)
    s.write(RANGE_FLAGS, ALL, live=True)
    s.wait(math.ceil(s.hw_frame))
    s.read_live(UNDERRUN_FLAGS)
    s.read_live(RANGE_FLAGS)
    s.settle()
    s.read(UNDERRUN_FLAGS)
    s.read(RANGE_FLAGS)
    s.read(FRAME_COUNT)
    s.end()
    return s


def run_errors():
    s = Scenario("errors", 505)
    check_constants(s)
    buffers = [[random_channel(s.rand, 4.0, 54.0) for _ in range(N)] for _ in range(2)]
    # Channels 5 and 6 get no line of sight, so their delay never jumps
    for b in range(2):
        for c in (5, 6):
            buffers[b][c].update(u=(0, 0, 0), c2=0, c3=0)
    load_buffer(s, 0, buffers[0])
    load_buffer(s, 1, buffers[1])
    latency = 8
    # Seven channels enabled and streamed, channel 7 neither
    configure(s, latency, carrier_word(s.rand), thresh=0x0004, enable_mask=ALL >> 1)
    s.set_mask(ALL >> 1)
    frames = 3000
    start(s, frames)

    # Bad channel indices in mid-stream
    s.wait(6)
    s.bad_samples(8, 2)
    s.bad_samples(15, 1)

    # First epoch after reset: no miss flag whatever the deviation
    first = s.feedback(s.word(dp=(300, -200, 100)), s.soon(), slot=2)
    s.run_to(first + (N - 1) * R + 4)
    s.settle()
    for addr in [MISS_FLAGS, LOADED, STATUS, UNDERRUN_FLAGS, RANGE_FLAGS]:
        s.read(addr)
    s.resume()

    # Forced miss on the channels with a line of sight, and a word presented
    # while the engine is busy with it
    second = s.feedback(s.word(dp=(250, 250, -250)), s.soon(), slot=7)
    held = s.feedback_held(s.word(dp=(5, 5, 5)), second)
    s.run_to(held + 1 + latency + (N - 1) * R + 4)
    s.wait(s.frame - 1)

    # Input stall of many cycles in the middle of an epoch's loads, after a
    # sequence number that skips
    third = s.feedback(s.word(seq=(s.seq + 3) % 16), s.soon(), slot=N - 1)
    s.run_to(third + 4 * R)
    s.settle()
    s.command(OP_CYCLES, 400)
    s.advance_hw(400)
    s.command(OP_COUNT, s.frame)
    for addr in [STATUS, MISS_FLAGS, FRAME_COUNT]:
        s.read(addr)
    s.resume()
    s.run_to(third + (N - 1) * R + 6)

    # Enable mask changed while samples flow: channel 3 off, then on again
    s.wait(s.frame)
    s.switch_write(CHAN_ENABLE, (ALL >> 1) & ~(1 << 3))
    s.wait(s.frame + 20)
    s.switch_write(CHAN_ENABLE, ALL >> 1)
    s.wait(s.frame + 20)

    # Enable cleared and set again while frames run. Rendering stops at a
    # frame boundary the vectors do not fix, but the frame sequence after it
    # is the same whatever the boundary.
    s.write(CTRL, 0, live=True)
    s.command(OP_CYCLES, 150)
    s.command(OP_READ, STATUS, s.model().read(STATUS), 0x0000_0F0F, OKAY)
    s.write(CTRL, 1, live=True)
    s.advance_hw(150 + AXI_CYCLES)
    s.wait(math.ceil(s.hw_frame) + 4)

    # Rendering stopped at a hold, feedback dropped, rendering resumed
    s.write(CTRL, 0)
    s.feedback_now(s.word())
    s.read(STATUS)
    s.resume()
    s.command(OP_CYCLES, 200)
    s.advance_hw(200)
    s.write(CTRL, 1)
    s.wait(s.frame + 1)
    last = s.feedback(s.word(), s.soon(), slot=5)
    s.run_to(last + (N - 1) * R + 4)
    s.settle()
    for addr in [STATUS, MISS_FLAGS, LOADED, UNDERRUN_FLAGS, RANGE_FLAGS, FRAME_COUNT]:
        s.read(addr)

    # Feedback word taken while the next frame is held for samples. Its
    # epoch starts at the held frame, and the hold goes on with the engine
    # busy until the stream resumes.
    held = s.feedback_during_hold(s.random_word(span=60))
    s.command(OP_CYCLES, 120)
    s.advance_hw(120)
    s.command(OP_COUNT, s.frame)
    for addr in [STATUS, FRAME_COUNT]:
        s.read(addr)
    s.resume()
    s.run_to(held + latency + (N - 1) * R + 4)
    s.settle()
    for addr in [STATUS, MISS_FLAGS, LOADED, FRAME_COUNT]:
        s.read(addr)
    s.end()
    return s


def engine_neighbours(s, buffer, channels):
    """Words that the engine reads for the channels and every word one
    address bit away. Those it never reads are written here first."""
    engine = {(param_address(buffer, c, w) - 0x400) >> 2 for c in channels for w in range(6)}
    near = sorted(engine | {i ^ (1 << b) for i in engine for b in range(8)})
    for i in near:
        if i & 7 > 5 or (i >> 3) & 15 >= N:
            s.write(0x400 + 4 * i, s.rand.getrandbits(32))
    return [0x400 + 4 * i for i in near]


def lean_bring_up(s, carrier, rows):
    """Rendering after a core reset with LOOP_LATENCY at its reset value E,
    and an epoch. Returns the frame of its first load."""
    s.write(CHAN_ENABLE, ALL)
    s.write(CARRIER_K, carrier)
    start(s, rows)
    s.wait(4)
    return s.feedback(s.random_word(), s.soon(), slot=s.rand.randint(0, N - 1))


def run_resets():
    s = Scenario("resets", 606)

    # Core reset of minimum length started in each cycle of a write and of a
    # read to a free word of an unused channel
    cut_word   = param_address(1, 10, 7)
    spare_word = param_address(1, 12, 6)
    s.core_sweep(0, cut_word, spare_word, 0x3C5A_0000)
    s.core_sweep(1, cut_word, spare_word, 0x6A93_0000)
    check_constants(s)
    buffers = [[random_channel(s.rand) for _ in range(N)] for _ in range(2)]
    load_buffer(s, 0, buffers[0])
    load_buffer(s, 1, buffers[1])
    latency = 5
    carrier = carrier_word(s.rand)
    scratch_a = scratch(0, 2)
    scratch_b = scratch(1, 7, 7)
    for owner, value in [((0, 0), 0x1111_2222), ((0, 1), 0x3333_4444), ((0, 3), 0), ((1, 5), 0)]:
        s.write(scratch(*owner), value)
    rows = 3000

    def bring_up():
        configure(s, latency, carrier, thresh=0x0020, ref0=0, ref1=50)
        start(s, rows)
        s.wait(4)
        s.feedback(s.random_word(), s.soon(), slot=s.rand.randint(0, N - 1))
        s.wait(s.frame + 2)

    bring_up()

    # AXI reset alone in mid-traffic, cutting a read; rendering carries on
    s.wait(30)
    s.axi_reset(variant=0x3, length=12, cut_addr=scratch(0, 0), addr=scratch(0, 1))
    s.wait(math.ceil(s.hw_frame))
    s.axi_reset(variant=0x6, length=8, cut_addr=scratch(0, 3), addr=CONFIG, stage_value=0x7777_8888)
    s.read_either(scratch(0, 3), 0, 0x7777_8888)

    # AXI reset started in every cycle of a write and of a read
    s.wait(math.ceil(s.hw_frame))
    s.sweep(0, scratch_a, scratch_b)
    s.sweep(1, scratch_a, scratch_b)
    s.wait(math.ceil(s.hw_frame) + 2)

    # Core reset alone in mid-traffic, with a read, the stream and a feedback
    # word waiting at the ports through it
    s.core_reset(variant=0x11, length=16, addr=LOOP_LATENCY,
                 stage_word=pack_feedback((1, 2, 3), (0, 0, 0), 4))
    for addr in [CTRL, STATUS, CHAN_ENABLE, LOOP_LATENCY, MISS_THRESH, CARRIER_K, REF_FRAME0,
                 REF_FRAME1, FRAME_COUNT, MISS_FLAGS, RANGE_FLAGS, UNDERRUN_FLAGS, LOADED]:
        s.read(addr)
    s.read(scratch(0, 0))
    s.read(param_address(1, 4, 1))
    bring_up()
    s.wait(40)

    # Core reset cutting a read, then one cutting a write to a free word
    s.core_reset(variant=0x06, length=10, addr=CONFIG, cut_addr=param_address(0, 6, 2))
    s.core_reset(variant=0x08, length=10, cut_addr=scratch(1, 5), stage_value=0x5555_6666)
    s.read_either(scratch(1, 5), 0, 0x5555_6666)
    bring_up()
    s.wait(40)

    # Minimum-length core resets while the engine is busy, one in each cycle
    # from two before channel 1 starts its computation to two after its
    # load, which also covers channel 0's load. A write to a free word of
    # channel 1 is presented a few cycles ahead of each. In the first ten
    # cycles it is presented so that it waits for the engine's reads. Every
    # epoch that follows a reset is whole and checked.
    near = engine_neighbours(s, 0, [1, 6])
    checks = [addr for addr in near if (addr >> 2) & 7 < 6]
    s.core_reset(variant=0x00, length=8)
    channel = 1
    for offset in range(-2, E * N + channel + 3):
        write_at = -5 if 0 <= offset < 10 else offset - 3 - (offset * 5) % 11
        first = lean_bring_up(s, carrier, rows)
        second = s.feedback_held(s.random_word(), first + (N - 1) * R - 2) + 1 + E
        s.timed_reset(False, second + channel * R - E, offset, write_at,
                      param_address(0, channel, 6 + (offset & 1)), s.rand.getrandbits(32),
                      checks[offset % len(checks)])
    first = lean_bring_up(s, carrier, rows)
    s.run_to(first + (N - 1) * R + 2)
    s.settle()
    for addr in [STATUS, LOADED, MISS_FLAGS, RANGE_FLAGS, UNDERRUN_FLAGS, FRAME_COUNT] + near:
        s.read(addr)

    # Minimum-length AXI resets while the engine reads channel 1 or 6, with
    # a write to a free word of that channel presented just before its reads
    bring_up()
    for k, offset in enumerate(range(-4, 28, 2)):
        channel = (1, 6)[k % 2]
        s.run_to(s.busy_until + 1)
        s.wait(s.frame - 1)
        epoch = s.feedback(s.random_word(), s.soon(), slot=s.rand.randint(0, N - 1))
        s.timed_reset(True, epoch + channel * R - E, offset, -4,
                      param_address(0, channel, 6 + (k // 2) % 2), s.rand.getrandbits(32),
                      checks[(5 * k) % len(checks)])
    s.run_to(s.busy_until + 2)
    s.settle()
    for addr in [STATUS, LOADED, MISS_FLAGS, RANGE_FLAGS, UNDERRUN_FLAGS] + near:
        s.read(addr)
    bring_up()
    s.wait(40)

    # Minimum-length resets from a random start state
    s.random_traffic(1500, core=True)
    s.core_reset(variant=0x02, length=8, addr=LOOP_LATENCY)
    s.read(STATUS)
    s.read(CHAN_ENABLE)
    bring_up()
    s.wait(40)
    s.random_traffic(1500, core=False)
    s.axi_reset(variant=0x2, length=8, addr=param_address(0, 3, 0))
    s.wait(math.ceil(s.hw_frame) + 2)
    s.random_traffic(1500, core=True)
    s.both_reset(length=8, addr=REF_FRAME1)
    s.read(FRAME_COUNT)
    s.read(param_address(0, 0, 0))
    s.read(param_address(1, 7, 5))
    bring_up()
    s.wait(60)

    # Both resets in scan mode, which bypasses the reset synchronizers
    s.both_reset(length=8, addr=CONFIG, variant=0x6)
    s.read(param_address(0, 4, 5))
    bring_up()
    s.wait(30)
    s.settle()
    s.read(STATUS)
    s.read(LOADED)
    s.end()
    return s


def run_enable_stop():
    s = Scenario("enable_stop", 707)
    check_constants(s)
    buffers = [[random_channel(s.rand, 4.0, 54.0) for _ in range(N)] for _ in range(2)]
    # Channel 6 sits beyond the delay range, and channel 7 is neither
    # streamed nor enabled, so both set a flag in every frame
    for b in range(2):
        buffers[b][6].update(c0=delay_word(59.5), c1=0, c2=0, c3=0, u=(0, 0, 0))
    load_buffer(s, 0, buffers[0])
    load_buffer(s, 1, buffers[1])
    configure(s, 7, carrier_word(s.rand), thresh=0x0100, enable_mask=ALL >> 1)
    s.set_mask(ALL >> 1)
    start(s, 3000)
    s.wait(4)
    first = s.feedback(s.random_word(), s.soon(), slot=3)
    s.run_to(first + (N - 1) * R + 4)

    # Enable cleared in each slot of a frame and set again
    s.stop_sweep(N + 3)
    s.wait(math.ceil(s.hw_frame) + 4)

    # W1C of flags whose events recur in every frame, at each slot
    if s.clear_sweep(UNDERRUN_FLAGS, N) != 1 << 7:
        raise ScenarioError("underrun expected for channel 7 alone")
    if s.clear_sweep(RANGE_FLAGS, N) != 1 << 6:
        raise ScenarioError("range flag expected for channel 6 alone")

    # An epoch after the sweeps, then the stop sweep once more during it
    second = s.feedback(s.random_word(), s.soon(), slot=5)
    s.wait(second + 2)
    s.stop_sweep(N + 1)
    s.run_to(max(second + (N - 1) * R + 6, math.ceil(s.hw_frame) + 4))
    s.settle()
    for addr in [STATUS, LOADED, MISS_FLAGS, RANGE_FLAGS, UNDERRUN_FLAGS, FRAME_COUNT]:
        s.read(addr)
    s.end()
    return s


RUNS = {
    "workload":    run_workload,
    "loop_max":    lambda: run_loop("loop_max", L_MAX, 202, 8),
    "loop_min":    lambda: run_loop("loop_min", E, 201, 13),
    "delay_sweep": run_delay_sweep,
    "axi_regs":    run_axi_regs,
    "errors":      run_errors,
    "resets":      run_resets,
    "enable_stop": run_enable_stop,
}


def main(names):
    for name in names or RUNS:
        scenario = RUNS[name]()
        scenario.write_files()


if __name__ == "__main__":
    main(sys.argv[1:])
