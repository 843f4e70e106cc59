diff -ruN a/tb/gen_vectors.py b/tb/gen_vectors.py
--- a/tb/gen_vectors.py	2026-12-24 15:15:11.529428622 +0000
+++ b/tb/gen_vectors.py	2026-12-24 15:15:11.532449489 +0000
@@ -8,15 +8,18 @@
 import pathlib
 import random
 import sys
+from concurrent.futures import ProcessPoolExecutor
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT / "model"))
 
 from rre_model import (CARRIER_K, CHAN_ENABLE, CONFIG, CTRL, FRAME_COUNT,  # noqa: E402
                        LOADED, LOOP_LATENCY, MISS_FLAGS, MISS_THRESH,
-                       RANGE_FLAGS, REF_FRAME0, REF_FRAME1, STATUS,
+                       RANGE_FLAGS, REF_FRAME0, REF_FRAME1, SAT_COUNT,
+                       SAT_COUNT_MAX, STATUS, STATUS_OUT_SATURATED,
                        UNDERRUN_FLAGS, RreModel, channel_words, farrow,
-                       pack_feedback, param_address, rhe)
+                       output_sample, pack_feedback, param_address, phase_index,
+                       rhe, sine_cosine, wrap)
 
 # ----------------------------------------------------------------------------
 # Figures of the block as the specification gives them for N = 8
@@ -26,7 +29,7 @@
 E            = 4
 R            = 4
 L_MAX        = 504 // N - 2
-CONFIG_VALUE = 0x0404_0801
+CONFIG_VALUE = 0x0404_0802
 # Frames by which the bench's feedback placement trails the output
 FB_LEAD      = -(-(N + 8 - 1 + 4) // N)
 ALL          = (1 << N) - 1
@@ -36,6 +39,11 @@
 
 VECTORS = ROOT / "tb" / "vectors"
 
+# Depths of the bench's vector memories
+CMD_DEPTH    = 8192
+ROW_DEPTH    = 16384
+EXPECT_DEPTH = 16384
+
 # Script opcodes, as in rre_tb.sv
 OP_END     = 0x00
 OP_HEADER  = 0x01
@@ -68,6 +76,7 @@
 OP_CSWEEP  = 0x1C
 OP_FBGAP   = 0x1D
 OP_TRESET  = 0x1E
+OP_SSWEEP  = 0x1F
 
 FORK_SWITCH = 1
 
@@ -108,6 +117,7 @@
         self.seg_base      = 0
         self.seg_rows      = 0
         self.pushed_rows   = 0
+        self.rows_queued   = 0
         self.limit         = 0
         self.stream_rows   = 0
         self.memory        = None
@@ -122,6 +132,9 @@
         self.busy_until    = -1
         self.settle_key    = None
         self.notes         = 0
+        self.sample_span   = 128
+        self.steady        = False
+        self.clamped       = []
         self.command(OP_HEADER)
         self.segment(checked=True, apply=True)
 
@@ -166,9 +179,17 @@
     def close_segment(self):
         self.commands[self.segment_index][4] = len(self.expect) - self.seg_base
 
+    def make_steady(self):
+        """Frames from here on repeat the last one; the bench holds them to it."""
+        self.commands[self.segment_index][6] |= 4
+        self.steady = True
+
     def row(self, index):
+        # The bench reads its rows modulo the depth of its row memory
+        index %= ROW_DEPTH
+        span = self.sample_span
         while len(self.rows) <= index:
-            self.rows.append([(self.rand.randint(-128, 127), self.rand.randint(-128, 127))
+            self.rows.append([(self.rand.randint(-span, span - 1), self.rand.randint(-span, span - 1))
                               for _ in range(N)])
         return self.rows[index]
 
@@ -201,17 +222,21 @@
 
     def force_rows(self, first, count, value):
         """Give rows first .. first + count - 1 of the segment one sample value."""
-        if first < self.pushed_rows:
+        if self.seg_rows + first < max(self.pushed_rows, self.rows_queued):
             raise ScenarioError("rows already queued")
-        self.row(self.seg_rows + first + count)
+        if self.seg_rows + first + count > ROW_DEPTH:
+            raise ScenarioError("rows beyond the bench's row memory")
+        self.row(self.seg_rows + first + count - 1)
         for r in range(first, first + count):
             self.rows[self.seg_rows + r] = [value] * N
 
     def set_samples(self, first, channel, samples):
         """Give one channel's samples (I, Q) from row 'first' of the segment on."""
-        if first < self.pushed_rows:
+        if self.seg_rows + first < max(self.pushed_rows, self.rows_queued):
             raise ScenarioError("rows already queued")
-        self.row(self.seg_rows + first + len(samples))
+        if self.seg_rows + first + len(samples) > ROW_DEPTH:
+            raise ScenarioError("rows beyond the bench's row memory")
+        self.row(self.seg_rows + first + len(samples) - 1)
         for r, value in enumerate(samples):
             self.rows[self.seg_rows + first + r][channel] = value
 
@@ -226,6 +251,7 @@
                     for m in self.models:
                         m.push_sample(c, *row[c])
             self.pushed_rows += 1
+            self.rows_queued = max(self.rows_queued, self.seg_rows + self.pushed_rows)
 
     def render(self):
         """Render one frame in every model; False when the frame is held."""
@@ -236,8 +262,12 @@
         if any(v is None for v in values):
             raise ScenarioError("models disagree on a frame hold")
         self.feed()
+        self.clamped.append(self.models[0].last_saturated)
         packed = [pack_output(v) for v in values]
-        if len(packed) == 1:
+        if self.steady:
+            if len(packed) != 1 or (0, packed[0], packed[0]) != self.expect[-1]:
+                raise ScenarioError(f"frame {self.frame - 1} differs from the steady output")
+        elif len(packed) == 1:
             self.expect.append((0, packed[0], packed[0]))
         else:
             self.expect.append((self.fork_id, packed[0], packed[1]))
@@ -473,6 +503,8 @@
         self.hw_frame = 0
         self.busy_until = -1
         self.seq = 0
+        self.steady = False
+        self.clamped = []
 
     def core_reset(self, variant=0, length=20, addr=LOOP_LATENCY, cut_addr=None,
                    stage_word=None, stage_value=0):
@@ -582,6 +614,32 @@
         self.advance_hw(attempts * 300)
         return values[-1]
 
+    def saturation_sweep(self, kind, clamp, attempts=2 * N, lead=6, period=16):
+        """An access to the saturation status at consecutive core cycles
+        around single clamped frames, 'period' frames apart. clamp(frame)
+        sets the rows that clamp a frame. A write sweep leaves its register
+        unknown to the vectors, so it is written again once frames stop."""
+        first = max(self.pushed_rows + 12, math.ceil(self.hw_frame) + 12)
+        frames = [first + period * i for i in range(attempts)]
+        for frame in frames:
+            clamp(frame)
+        self.run_to(first - 1)
+        base = self.model().sat_count
+        self.run_to(frames[-1] + period)
+        for frame in range(first - period, frames[-1] + period):
+            if self.clamped[frame] != (frame in frames):
+                raise ScenarioError(f"frame {frame} clamped {self.clamped[frame]} in a saturation sweep")
+        if base + attempts >= SAT_COUNT_MAX:
+            raise ScenarioError("SAT_COUNT would hold in a saturation sweep")
+        self.command(OP_SSWEEP, first, period, attempts, base, option=kind, field=lead & 0xFFFF)
+        self.cycles += (frames[-1] + 2 - self.hw_frame) * N
+        self.hw_frame = frames[-1] + 2
+        self.waited = max(self.waited, frames[-1])
+        if kind == 0:
+            self.write(SAT_COUNT, 0)
+        elif kind == 1:
+            self.write(STATUS, STATUS_OUT_SATURATED)
+
     def random_traffic(self, cycles, core):
         if core:
             # Random traffic writes only registers and free parameter words
@@ -624,10 +682,10 @@
             out.write(header)
             for fork, a, b in self.expect:
                 out.write(f"{fork:02x}{a:08x}{b:08x}\n")
-        if len(self.commands) > 8192 or len(self.rows) > 4096 or len(self.expect) > 16384:
+        if len(self.commands) > CMD_DEPTH or len(self.rows) > ROW_DEPTH or len(self.expect) > EXPECT_DEPTH:
             raise ScenarioError("vectors exceed the bench's memories")
-        print(f"{self.name:12s} {len(self.commands):5d} commands {len(self.rows):5d} rows "
-              f"{len(self.expect):5d} frames, about {self.cycles:7.0f} cycles")
+        return (f"{self.name:15s} {len(self.commands):5d} commands {len(self.rows):5d} rows "
+                f"{len(self.expect):5d} frames, about {self.cycles:7.0f} cycles")
 
 
 # ----------------------------------------------------------------------------
@@ -786,6 +844,27 @@
     raise ScenarioError(f"no false tie found for bit {bit} of mu in {stage}")
 
 
+def rotator_tie_plans(rand, which, bits):
+    """A carrier ratio, and for each of 'bits' an integer delay and a gain,
+    that put the channel's product with the cosine (which = 0) or the sine
+    (1) on a rounding tie, with the lowest one of that factor at the bit.
+    A tie missed there rounds half up, which each gain is chosen to show."""
+    for _ in range(2000):
+        carrier = rand.randint(1, (1 << 31) - 1)
+        found = {}
+        for delay in range(3, 57):
+            p0 = wrap(32, rhe(-carrier * (delay << 36), 27)) & NONE
+            factor = sine_cosine(phase_index(p0))[1 - which]
+            zeros = trailing_zeros(factor)
+            for odd in range(1, 1 << (zeros + 1), 2) if zeros is not None and zeros in bits else ():
+                gain = odd << (15 - zeros)
+                if rhe(gain * factor, 16) != (gain * factor + (1 << 15)) >> 16:
+                    found.setdefault(zeros, []).append((delay, gain))
+        if all(bit in found for bit in bits):
+            return carrier, [rand.choice(found[bit]) for bit in bits]
+    raise ScenarioError(f"no carrier puts factor {which} on every bit of {bits}")
+
+
 def check_constants(s):
     """Reads whose values the specification fixes, also checked here."""
     if s.read(CONFIG) != CONFIG_VALUE:
@@ -1093,6 +1172,42 @@
                     hits.add((trace.channel, lane))
     if len(hits) != 2 * N:
         raise ScenarioError(f"false ties met on {sorted(hits)} only")
+
+    # Epochs 8 and 9: integer delays and a carrier ratio that put GC, then
+    # GS, on a rounding tie, with the lowest one of the cosine or sine at
+    # each bit it can take (0 to 6) and the gain's at the matching bit
+    for which in (0, 1):
+        buffer = 1 - which
+        carrier, plans = rotator_tie_plans(s.rand, which, [0, 1, 2, 3, 4, 5, 6, 3])
+        for c, (delay, gain) in enumerate(plans):
+            s.write_words(buffer, c, channel_words(c0=delay_word(delay), u=(0, 0, 0), gain=gain)[:6], live=True)
+        s.write(CARRIER_K, carrier, live=True)
+        epoch = s.soon(10)
+        s.write(REF_FRAME1 if buffer else REF_FRAME0, epoch + latency, live=True)
+        s.write(CTRL, 3, live=True)
+        epoch = max(epoch, s.soon())
+        s.feedback(s.word(), epoch, slot=2 + which)
+        hits = set()
+        s.run_to(epoch + latency + (N - 1) * R)
+        for _ in range(30):
+            if not s.render():
+                raise ScenarioError("frame held in a rotator tie epoch")
+            slots = s.model().last_slots
+            sums = [sum(t.r_i for t in slots if t.summed), sum(t.r_q for t in slots if t.summed)]
+            for trace in slots:
+                gain = plans[trace.channel][1]
+                factor = sine_cosine(trace.ph)[1 - which]
+                missed = (gain * factor + (1 << 15)) >> 16
+                if (trace.gc, trace.gs)[which] == missed or not trace.summed:
+                    raise ScenarioError(f"channel {trace.channel} off its rotator tie")
+                gc, gs = (missed, trace.gs) if which == 0 else (trace.gc, missed)
+                moved_i = sums[0] - trace.r_i + trace.y_i * gc - trace.y_q * gs
+                moved_q = sums[1] - trace.r_q + trace.y_i * gs + trace.y_q * gc
+                if (output_sample(moved_i), output_sample(moved_q)) != (output_sample(sums[0]),
+                                                                        output_sample(sums[1])):
+                    hits.add(trace.channel)
+        if len(hits) != N:
+            raise ScenarioError(f"rotator ties of factor {which} shown on channels {sorted(hits)} only")
     s.settle()
     s.read(RANGE_FLAGS)
     s.read(UNDERRUN_FLAGS)
@@ -1122,6 +1237,12 @@
         for strobe in (0x1, 0x2, 0x4, 0x8, 0x6, 0x9):
             s.write(addr, s.rand.getrandbits(32), strobe)
             s.read(addr)
+    for addr in [CHAN_ENABLE, LOOP_LATENCY, MISS_THRESH, CARRIER_K, REF_FRAME0, REF_FRAME1]:
+        for fill, data in ((NONE, 0), (0, NONE)):
+            for strobe in (0x1, 0x2, 0x4, 0x8):
+                s.write(addr, fill)
+                s.write(addr, data, strobe)
+                s.read(addr)
     for value in (0, 1, 3, 4, 5, 17, 60, 61, 62, 0x7F, 0xFF, 0x1FF, 0x10014):
         s.write(LOOP_LATENCY, value)
         s.read(LOOP_LATENCY)
@@ -1329,6 +1450,32 @@
     s.settle()
     for addr in [STATUS, MISS_FLAGS, LOADED, FRAME_COUNT]:
         s.read(addr)
+
+    # Window edge on channel 7, still neither enabled nor streamed. After a
+    # core reset its delay is set to 59 samples. Once it is loaded, every tap
+    # lies before sample 0 up to frame 56, and in frame 57 only the newest tap
+    # reaches sample 0, which has not been written and flags the underrun.
+    edge = 59
+    s.core_reset(variant=0, length=8)
+    s.write_words(0, 7, channel_words(c0=delay_word(edge), u=(0, 0, 0), gain=0x8000)[:6])
+    configure(s, E, carrier_word(s.rand), enable_mask=ALL >> 1)
+    start(s, frames)
+    s.wait(4)
+    loaded = s.feedback(s.word(), s.soon(), slot=0) + (N - 1) * R
+    s.run_to(loaded + 1)
+    s.settle()
+    if s.frame > edge - 3:
+        raise ScenarioError(f"window edge: frame {s.frame} already at the edge")
+    s.read(UNDERRUN_FLAGS)
+    s.write(UNDERRUN_FLAGS, ALL)
+    s.read(UNDERRUN_FLAGS)
+    s.set_limit(edge + 1)
+    s.wait(edge - 2)
+    s.settle()
+    if s.frame != edge - 1 or s.model().underrun_flags != 1 << 7:
+        raise ScenarioError(f"window edge: frame {s.frame}, underrun flags {s.model().underrun_flags:#x}")
+    for addr in [UNDERRUN_FLAGS, RANGE_FLAGS, FRAME_COUNT]:
+        s.read(addr)
     s.end()
     return s
 
@@ -1526,6 +1673,253 @@
     return s
 
 
+# ----------------------------------------------------------------------------
+# Saturation status
+# ----------------------------------------------------------------------------
+
+# Channels 0 to 5 sum at unit gain, channel 6 at 8/2047 of it and channel 7 at
+# 1/2047, half a sample off the grid, so that a frame can be given any sum.
+SUM_GAINS   = [0xFFFF] * 6 + [256, 32]
+SUM_DELAYS  = [10.0] * 7 + [10.5]
+BIG_STEP    = 6 * 2047
+MID_STEP    = 6 * 8
+FINE_MU     = 2048
+FULL_SCALE  = (127, -128)
+
+_fine_taps = {}
+
+
+def fine_taps(value):
+    """Four taps of channel 7 whose interpolated value is 'value', or None."""
+    if not _fine_taps:
+        rand = random.Random(11)
+        for _ in range(60000):
+            taps = tuple(rand.randint(-128, 127) for _ in range(4))
+            _fine_taps.setdefault(farrow(taps, FINE_MU), taps)
+    return _fine_taps.get(value)
+
+
+def lane_samples(target, middle=True):
+    """Samples of channels 0 to 6 and taps of channel 7 for one lane's sum.
+    Without 'middle', channel 6 is left out of the sum."""
+    base = round(target / BIG_STEP)
+    for big in sorted(range(base - 3, base + 4), key=lambda v: abs(v - base)):
+        if not -768 <= big <= 762:
+            continue
+        for step in (range(-128, 128) if middle else [0]):
+            taps = fine_taps(target - BIG_STEP * big - MID_STEP * step)
+            if taps is not None:
+                share, extra = divmod(big, 6)
+                return [share + 1] * extra + [share] * (6 - extra) + [step], taps
+    raise ScenarioError(f"no samples sum to {target}")
+
+
+def clamp_rows(s, frame):
+    """Rows that clamp both lanes of 'frame'."""
+    for c in range(6):
+        s.set_samples(frame - 10, c, [FULL_SCALE])
+
+
+def sum_case(s, sum_i, sum_q, clamped, middle=None):
+    """One frame with the given sums, then the saturation status read and
+    cleared. 'middle', if given, is channel 6's sample, which then stays
+    out of the sum (the channel is disabled)."""
+    s.resume()
+    k = s.pushed_rows + 12
+    lanes = [lane_samples(sum_i, middle is None), lane_samples(sum_q, middle is None)]
+    for c in range(7):
+        s.set_samples(k - 10, c, [(lanes[0][0][c], lanes[1][0][c])])
+    if middle is not None:
+        s.set_samples(k - 10, 6, [middle])
+    s.set_samples(k - 12, 7, list(zip(lanes[0][1], lanes[1][1])))
+    s.run_to(k)
+    slots = [t for t in s.model().last_slots if t.summed]
+    if (sum(t.r_i for t in slots), sum(t.r_q for t in slots)) != (sum_i, sum_q):
+        raise ScenarioError(f"frame {k} does not sum to {sum_i}, {sum_q}")
+    if s.model().last_saturated != clamped or s.model().last_slots[7].mu != FINE_MU:
+        raise ScenarioError(f"frame {k} with sums {sum_i}, {sum_q} clamped {s.model().last_saturated}")
+    s.read(SAT_COUNT)
+    s.read(STATUS)
+    s.write(STATUS, STATUS_OUT_SATURATED)
+
+
+def saturation_bring_up(s, rows):
+    words = [channel_words(c0=delay_word(SUM_DELAYS[c]), gain=SUM_GAINS[c]) for c in range(N)]
+    for c in range(N):
+        s.write_words(0, c, words[c][:6])
+    configure(s, E, 0, ref0=0, ref1=0)
+    start(s, rows)
+    s.wait(4)
+    first = s.feedback(s.word(), s.soon(), slot=s.rand.randint(0, N - 1))
+    s.run_to(first + (N - 1) * R + 2)
+
+
+def run_saturation():
+    s = Scenario("saturation", 808)
+    s.sample_span = 24
+    check_constants(s)
+    s.read(SAT_COUNT)
+    saturation_bring_up(s, 12000)
+
+    # The flag and the count follow the clamp, not the output value: I
+    # alone, Q alone and both, sums that round to just outside and just
+    # inside the output range, and the ties on both sides
+    low, high = -(1 << 23), (1 << 23) - 256
+    cases = [((high + 256, 0), True),
+             ((0, high + 129), True),
+             ((low - 129, low - 129), True),
+             ((high + 127, low - 128), False),
+             ((high + 128, 100), True),
+             ((low - 128, high), False),
+             ((low + 128, high - 128), False),
+             ((low, low), False),
+             ((high, high + 127), False),
+             ((-100, low - 384), True),
+             ((high + 384, low - 129), True),
+             ((low - 129, 0), True),
+             ((0, high + 128), True),
+             ((high + 129, low - 128), True),
+             ((low - 128, high + 256), True),
+             ((9_000_000, -9_000_000), True),
+             ((-9_400_000, 9_300_000), True),
+             ((high + 127, high + 127), False),
+             ((low - 128, low - 128), False)]
+    for (sum_i, sum_q), clamped in cases:
+        sum_case(s, sum_i, sum_q, clamped)
+
+    # Channel 6 disabled with full-scale samples, which would clamp the
+    # sums at the top and the bottom of the range, and then bring clamped
+    # sums back into it
+    s.write(CHAN_ENABLE, ALL & ~(1 << 6))
+    sum_case(s, high + 127, low - 128, False, middle=FULL_SCALE)
+    sum_case(s, high + 128, low - 129, True, middle=(-128, 127))
+    s.write(CHAN_ENABLE, ALL)
+
+    # Clears of the count under each strobe, and of the flag
+    for _ in range(3):
+        sum_case(s, 9_000_000, 0, True)
+    for strobe in (0x0, 0xC, 0x4, 0x8):
+        s.write(SAT_COUNT, NONE, strobe)
+        s.read(SAT_COUNT)
+    s.write(SAT_COUNT, 0, 0x1)
+    s.read(SAT_COUNT)
+    sum_case(s, 0, -9_000_000, True)
+    sum_case(s, 0, 9_000_000, True)
+    s.write(SAT_COUNT, 0xFFFF_0000, 0x2)
+    s.read(SAT_COUNT)
+    sum_case(s, -9_000_000, 0, True)
+    s.resume()
+    k = s.pushed_rows + 12
+    clamp_rows(s, k)
+    s.run_to(k + 1)
+    others = NONE & ~STATUS_OUT_SATURATED
+    for strobe, data in ((0x1, STATUS_OUT_SATURATED), (0xD, STATUS_OUT_SATURATED), (0xF, others)):
+        s.write(STATUS, data, strobe)
+        s.read(STATUS)
+    s.write(STATUS, STATUS_OUT_SATURATED, 0x2)
+    s.read(STATUS)
+    s.read(SAT_COUNT)
+
+    # A long run of clamped frames takes the count past 4096
+    s.resume()
+    first = s.pushed_rows + 12
+    s.force_rows(first - 10, 4200, FULL_SCALE)
+    s.run_to(first + 4200)
+    s.settle()
+    if s.read(SAT_COUNT) <= 4096:
+        raise ScenarioError("count not past 4096")
+    s.read(STATUS)
+    s.write(STATUS, STATUS_OUT_SATURATED)
+
+    # Reads while the count steps, then a clear and a W1C in the cycle of
+    # an event, each swept over the cycles around single clamped frames
+    s.resume()
+    for kind in (2, 0, 1):
+        s.saturation_sweep(kind, lambda frame: clamp_rows(s, frame))
+        s.settle()
+        s.read(SAT_COUNT)
+        s.read(STATUS)
+        s.resume()
+
+    # AXI reset alone in mid-traffic: a read is cut, the count stays, and a
+    # read in the first cycle after the reset returns it
+    s.wait(math.ceil(s.hw_frame) + 2)
+    if s.model().sat_count == 0:
+        raise ScenarioError("count zero before the AXI reset")
+    s.axi_reset(variant=0x3, length=8, cut_addr=SAT_COUNT, addr=SAT_COUNT)
+    s.wait(math.ceil(s.hw_frame) + 2)
+
+    # The same during clamped frames; no event is lost
+    row = max(math.ceil(s.hw_frame) + 2, s.pushed_rows)
+    s.force_rows(row, 40, FULL_SCALE)
+    s.wait(row + 14)
+    if not all(s.clamped[-4:]):
+        raise ScenarioError("frames not clamped before the AXI reset")
+    s.axi_reset(variant=0x2, length=8, addr=STATUS)
+    s.settle()
+    s.read(SAT_COUNT)
+    s.read(STATUS)
+    s.resume()
+
+    # Core reset alone during clamped frames: the count and flag clear, and
+    # a read in the first cycle after the reset sees them clear
+    row = max(math.ceil(s.hw_frame) + 2, s.pushed_rows)
+    s.force_rows(row, 40, FULL_SCALE)
+    s.wait(row + 14)
+    if not all(s.clamped[-4:]):
+        raise ScenarioError("frames not clamped before the core reset")
+    s.core_reset(variant=0x2, length=8, addr=SAT_COUNT)
+    s.read(STATUS)
+    s.read(SAT_COUNT)
+
+    # Counting again after the reset, on the first rows replayed
+    saturation_bring_up(s, 400)
+    s.run_to(300)
+    s.settle()
+    s.read(SAT_COUNT)
+    s.read(STATUS)
+    s.end()
+    return s
+
+
+def run_saturation_hold():
+    s = Scenario("saturation_hold", 909)
+    check_constants(s)
+    s.force_rows(0, ROW_DEPTH, FULL_SCALE)
+    saturation_bring_up(s, 70000)
+    s.run_to(s.frame + 16)
+    s.make_steady()
+
+    # Up to a few events short of the top, then past it
+    while s.model().sat_count < SAT_COUNT_MAX - 12:
+        if not s.render():
+            raise ScenarioError("frame held in the hold run")
+    s.settle()
+    if s.read(SAT_COUNT) >= SAT_COUNT_MAX:
+        raise ScenarioError("count at the top before the check")
+    s.read(STATUS)
+    s.resume()
+    s.run_to(s.frame + 40)
+    s.settle()
+    if s.read(SAT_COUNT) != SAT_COUNT_MAX:
+        raise ScenarioError("count does not hold at the top")
+    s.write(STATUS, STATUS_OUT_SATURATED, 0x1)
+    s.write(SAT_COUNT, 0, 0xC)
+    s.read(SAT_COUNT)
+    s.read(STATUS)
+
+    # The count clears and counts again
+    s.write(SAT_COUNT, 0, 0x1)
+    s.read(SAT_COUNT)
+    s.resume()
+    s.run_to(s.frame + 20)
+    s.settle()
+    s.read(SAT_COUNT)
+    s.read(STATUS)
+    s.end()
+    return s
+
+
 RUNS = {
     "workload":    run_workload,
     "loop_max":    lambda: run_loop("loop_max", L_MAX, 202, 8),
@@ -1535,13 +1929,20 @@
     "errors":      run_errors,
     "resets":      run_resets,
     "enable_stop": run_enable_stop,
+    "saturation":  run_saturation,
+    "saturation_hold": run_saturation_hold,
 }
 
 
+def generate(name):
+    return RUNS[name]().write_files()
+
+
+# The runs are independent, so they are generated side by side.
 def main(names):
-    for name in names or RUNS:
-        scenario = RUNS[name]()
-        scenario.write_files()
+    with ProcessPoolExecutor(max_workers=4) as pool:
+        for line in pool.map(generate, names or RUNS):
+            print(line)
 
 
 if __name__ == "__main__":
diff -ruN a/tb/rre_tb.sv b/tb/rre_tb.sv
--- a/tb/rre_tb.sv	2026-12-24 15:15:11.529552915 +0000
+++ b/tb/rre_tb.sv	2026-12-24 15:15:11.532597236 +0000
@@ -17,7 +17,7 @@
   localparam int FB_LEAD      = (FIRST_SLOT + 4 + CHANNELS - 1) / CHANNELS;
 
   localparam int CMD_DEPTH     = 8192;
-  localparam int ROW_DEPTH     = 4096;
+  localparam int ROW_DEPTH     = 16384;
   localparam int EXPECT_DEPTH  = 16384;
   localparam int OUT_DEPTH     = 16384;
   localparam int READY_HISTORY = 1 << 20;
@@ -26,12 +26,17 @@
   localparam int AXI_TIMEOUT   = 4000;
   localparam int RESET_CYCLES  = 8;
   localparam int ERROR_PRINTS  = 40;
+  localparam int SWEEP_DEPTH   = 64;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
   localparam logic [31:0] NONE = 32'hFFFF_FFFF;
 
+  localparam logic [11:0] STATUS_ADDR    = 12'h004;
+  localparam logic [11:0] SAT_COUNT_ADDR = 12'h038;
+  localparam int          OUT_SATURATED  = 12;
+
   // Drivers act just after the falling edge and monitors sample just after
   // them, so that both see the values the next rising edge will capture.
   localparam real DRIVE_SKEW  = 0.1;
@@ -69,6 +74,7 @@
   localparam logic [7:0] OP_CSWEEP  = 8'h1C;
   localparam logic [7:0] OP_FBGAP   = 8'h1D;
   localparam logic [7:0] OP_TRESET  = 8'h1E;
+  localparam logic [7:0] OP_SSWEEP  = 8'h1F;
 
   localparam int FORK_SWITCH = 1;
 
@@ -278,14 +284,17 @@
 
   // A segment runs from one core reset to the next. Outputs are numbered
   // from 0 in each segment and compared with its slice of the expectations.
+  // In a steady segment the outputs past the slice repeat its last entry.
   int unsigned seg_expect_base       = 0;
   int unsigned seg_expect_count      = 0;
   int unsigned seg_row_base          = 0;
   bit          seg_checked           = 1'b0;
+  bit          seg_steady            = 1'b0;
   int unsigned next_seg_expect_base  = 0;
   int unsigned next_seg_expect_count = 0;
   int unsigned next_seg_row_base     = 0;
   bit          next_seg_checked      = 1'b0;
+  bit          next_seg_steady       = 1'b0;
 
   int unsigned out_count      = 0;
   longint      out_label      [OUT_DEPTH];
@@ -334,11 +343,11 @@
     logic [31:0] want_a;
     logic [31:0] want_b;
     bit          good;
-    if (index >= seg_expect_count) begin
+    if (index >= seg_expect_count && !(seg_steady && seg_expect_count > 0)) begin
       fail($sformatf("output %0d of segment is beyond the %0d frames the stream allows", index, seg_expect_count));
       return;
     end
-    entry   = expect_mem[seg_expect_base + index];
+    entry   = expect_mem[seg_expect_base + ((index < seg_expect_count) ? index : seg_expect_count - 1)];
     fork_id = int'(entry[71:64]);
     want_a  = entry[63:32];
     want_b  = entry[31:0];
@@ -433,6 +442,7 @@
       seg_expect_count = next_seg_expect_count;
       seg_row_base     = next_seg_row_base;
       seg_checked      = next_seg_checked;
+      seg_steady       = next_seg_steady;
       out_count        = 0;
       out_seen         = 1'b0;
       fb_entries       = 0;
@@ -475,6 +485,56 @@
 
   always @(posedge rst_n) core_release_time = $realtime;
 
+  // Reset release edges
+  // An edge in the same time step as the pin counts, because the synchronizer
+  // may already take it. A release in scan mode bypasses the synchronizers.
+  realtime core_leave_time   = -1.0e9;
+  realtime core_edge_now     = -1.0;
+  realtime core_edge_counted = -1.0;
+  int      core_leave_edges  = 2;
+  bit      core_release_scan = 1'b0;
+  realtime axi_edge_now      = -1.0;
+  realtime axi_edge_counted  = -1.0;
+  int      axi_leave_edges   = 1000;
+  bit      axi_release_scan  = 1'b0;
+
+  always @(posedge rst_n) begin
+    core_leave_time   = 1.0e9;
+    core_leave_edges  = 0;
+    core_release_scan = scan_mode;
+    if (core_edge_now == $realtime) begin
+      core_leave_edges  = 1;
+      core_edge_counted = $realtime;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1 && core_leave_edges < 2 && core_edge_counted != $realtime) begin
+      core_leave_edges++;
+      core_edge_counted = $realtime;
+      if (core_leave_edges == 2)
+        core_leave_time = $realtime;
+    end
+    core_edge_now = $realtime;
+  end
+
+  always @(posedge axi_rst_n) begin
+    axi_leave_edges  = 0;
+    axi_release_scan = scan_mode;
+    if (axi_edge_now == $realtime) begin
+      axi_leave_edges  = 1;
+      axi_edge_counted = $realtime;
+    end
+  end
+
+  always @(posedge axi_clk) begin
+    if (axi_rst_n === 1'b1 && axi_leave_edges < 1000 && axi_edge_counted != $realtime) begin
+      axi_leave_edges++;
+      axi_edge_counted = $realtime;
+    end
+    axi_edge_now = $realtime;
+  end
+
   // ==========================================================================
   // Sample stream
   // ==========================================================================
@@ -583,8 +643,17 @@
   int unsigned core_reset_axi_cycles = 0;
   int unsigned axi_reset_count = 0;
 
+  longint      response_cyc = 0;
+  bit          response_clean = 1'b0;
+  bit          reset_since_accept = 1'b1;
+
   always @(negedge axi_rst_n) axi_reset_count++;
 
+  always @(negedge rst_n or negedge axi_rst_n) begin
+    reset_since_accept = 1'b1;
+    response_clean     = 1'b0;
+  end
+
   always @(negedge axi_clk) begin : axi_monitor
     #(SAMPLE_SKEW);
     axi_cyc = axi_cyc + 1;
@@ -646,10 +715,42 @@
         fail($sformatf("AXI side accepted AW or AR %0.3f ns after the core reset pin rose",
                        $realtime - SAMPLE_SKEW + axi_period_ns / 2.0 + axi_stretch - core_release_time));
 
+      // Two edges of the core's reset synchronizer, two of the AXI side's
+      // state synchronizer and the ready flop come before an AW or AR is taken.
+      if ((aw_handshake || ar_handshake) && !core_release_scan && !scan_mode &&
+          $realtime - SAMPLE_SKEW + axi_period_ns / 2.0 + axi_stretch < core_leave_time + 3.0 * axi_period_ns - 0.001)
+        fail($sformatf("AXI side accepted AW or AR %0.3f ns after the core left reset, under three AXI periods",
+                       $realtime - SAMPLE_SKEW + axi_period_ns / 2.0 + axi_stretch - core_leave_time));
+
+      // After its own reset the AXI side leaves reset on the second edge, and
+      // its acknowledge synchronizer shows low two edges later.
+      if ((aw_handshake || ar_handshake) && !axi_release_scan && !scan_mode && axi_leave_edges + 1 < 6)
+        fail($sformatf("AXI side accepted AW or AR on AXI edge %0d after its reset pin rose, before edge 6",
+                       axi_leave_edges + 1));
+
+      // The request falls when the response is taken. The acknowledge falls
+      // after that and passes two flops, so the next AW or AR takes at least
+      // four edges. A reset drops the request earlier.
+      if ((aw_handshake || ar_handshake) && response_clean && axi_cyc - response_cyc < 4)
+        fail($sformatf("AXI side accepted AW or AR %0d AXI edges after the last response was taken, under 4",
+                       axi_cyc - response_cyc));
+      if (aw_handshake || ar_handshake) begin
+        response_clean = 1'b0;
+        reset_since_accept = 1'b0;
+      end
+      if (b_handshake || r_handshake) begin
+        response_clean = !reset_since_accept && (b_handshake ? b_resp_seen : r_resp_seen) === OKAY;
+        response_cyc   = axi_cyc;
+      end
+
       // One transaction at a time: nothing is accepted while a response is owed
       if ((aw_handshake || ar_handshake) && (b_taken < aw_accepted || r_taken < ar_accepted))
         fail("AXI side accepted AW or AR while a response was still owed");
 
+      // A complete write goes ahead of a read that waits with it
+      if (ar_handshake && (aw_handshake || b_taken < aw_accepted) && (w_handshake || b_taken < w_accepted))
+        fail("AXI side accepted AR together with a complete write");
+
       if (aw_handshake) aw_accepted++;
       if (w_handshake)  w_accepted++;
       if (ar_handshake) ar_accepted++;
@@ -1459,6 +1560,101 @@
   endtask
 
   // ==========================================================================
+  // Saturation sweeps
+  // ==========================================================================
+
+  // Sweep kinds
+  localparam int SWEEP_CLEAR = 0;
+  localparam int SWEEP_W1C   = 1;
+  localparam int SWEEP_READ  = 2;
+
+  int sweep_first_after [3] = '{-1, -1, -1};
+
+  // Frame first + period * i is the one clamped frame of attempt i. Its
+  // access is presented at the AXI edge in core cycle O + lead + i, where O
+  // is the out_valid cycle two frames earlier, so successive attempts move
+  // it one core cycle later against the event. Each attempt sees the event
+  // or misses it: a clear of SAT_COUNT reads back 1 or 0, a W1C of STATUS[12]
+  // reads back set or clear, and a read of SAT_COUNT returns base + i or
+  // base + i + 1. The attempts must see it up to one of them and miss it
+  // from the next on, and the last that sees it met the event in its own
+  // core cycle. Writes to both registers pass the same handshake, so a clear
+  // and a W1C must first miss the event at the same attempt.
+  task automatic saturation_sweep(input int kind, input int first, input int period, input int attempts,
+                                  input int lead, input logic [31:0] base);
+    bit          seen [SWEEP_DEPTH];
+    int          frame;
+    int          first_after;
+    longint      origin;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          aborted;
+    string       what;
+
+    if (attempts > SWEEP_DEPTH || attempts < 2)
+      fatal($sformatf("saturation sweep of %0d attempts", attempts));
+    for (int i = 0; i < attempts; i++) begin
+      frame = first + period * i;
+      what  = $sformatf("saturation sweep %0d, attempt %0d", kind, i);
+      wait_output(frame - 2, 64 * CHANNELS + 4000);
+      origin = out_label[frame - 2];
+      align_axi(origin + lead + i);
+      case (kind)
+        SWEEP_CLEAR: write_checked(SAT_COUNT_ADDR, (i % 2) ? 32'hFFFF_FFFF : 32'h0, (i % 2) ? 4'h2 : 4'h1,
+                                   0, 0, 1'b0, OKAY);
+        SWEEP_W1C:   write_checked(STATUS_ADDR, 32'h1 << OUT_SATURATED, 4'hF, 0, 0, 1'b0, OKAY);
+        default: begin
+          axi_read(SAT_COUNT_ADDR, 0, 1'b0, data, resp, aborted);
+          if (aborted || resp !== OKAY)
+            fail($sformatf("%s: read answered %b", what, resp));
+        end
+      endcase
+
+      // The event must have passed, in a stream without holds
+      wait_output(frame, 64 * CHANNELS + 4000);
+      if (out_label[frame] != origin + 2 * CHANNELS)
+        fail($sformatf("%s: frame %0d left %0d cycles after frame %0d", what, frame, out_label[frame] - origin, frame - 2));
+      if (kind != SWEEP_READ) begin
+        axi_read(kind == SWEEP_CLEAR ? SAT_COUNT_ADDR : STATUS_ADDR, 0, 1'b0, data, resp, aborted);
+        if (aborted || resp !== OKAY)
+          fail($sformatf("%s: read back answered %b", what, resp));
+      end
+      if (out_count > frame + period)
+        fail($sformatf("%s: read finished after the next clamped frame had left", what));
+
+      case (kind)
+        SWEEP_CLEAR: begin
+          if (data !== 32'd0 && data !== 32'd1)
+            fail($sformatf("%s: SAT_COUNT reads %0d after the clear, expected 0 or 1", what, data));
+          seen[i] = (data === 32'd1);
+        end
+        SWEEP_W1C:
+          seen[i] = (data[OUT_SATURATED] === 1'b1);
+        default: begin
+          if (data !== base + i && data !== base + i + 1)
+            fail($sformatf("%s: SAT_COUNT reads %0d, expected %0d or %0d", what, data, base + i, base + i + 1));
+          seen[i] = (data === base + i + 1) ? 1'b0 : 1'b1;
+        end
+      endcase
+    end
+
+    first_after = -1;
+    for (int i = 0; i < attempts; i++) begin
+      if (!seen[i] && first_after < 0)
+        first_after = i;
+      if (seen[i] && first_after >= 0)
+        fail($sformatf("saturation sweep %0d: attempt %0d sees the event after attempt %0d missed it", kind, i, first_after));
+    end
+    if (first_after <= 0)
+      fail($sformatf("saturation sweep %0d never met the event in the cycle of an access (first miss at attempt %0d of %0d)",
+                     kind, first_after, attempts));
+    else
+      $display("BENCH NOTE saturation sweep %0d: attempt %0d met the event, %0d core cycles after its AXI edge",
+               kind, first_after - 1, 2 * CHANNELS - lead - first_after + 1);
+    sweep_first_after[kind] = first_after;
+  endtask
+
+  // ==========================================================================
   // Random traffic
   // ==========================================================================
 
@@ -1555,7 +1751,7 @@
 
     if (!$value$plusargs("test=%s", test_name))
       fatal("no +test=NAME given");
-    base = {"tb/vectors/", test_name};
+    base = {"build/rre_eco1/src/tb/vectors/", test_name};
     $readmemh({base, ".cmd.hex"}, cmd_mem);
     $readmemh({base, ".row.hex"}, row_mem);
     $readmemh({base, ".exp.hex"}, expect_mem);
@@ -1598,6 +1794,7 @@
           next_seg_expect_count = b;
           next_seg_row_base     = c;
           next_seg_checked      = d[0];
+          next_seg_steady       = d[2];
           if (d[1]) begin
             if (out_count != 0)
               fatal("segment applied after outputs appeared");
@@ -1605,6 +1802,7 @@
             seg_expect_count = b;
             seg_row_base     = c;
             seg_checked      = d[0];
+            seg_steady       = d[2];
           end
         end
 
@@ -1759,6 +1957,10 @@
           timed_reset(int'(option), int'(a), int'(b), int'($signed(field)), c[11:0], d);
         end
 
+        OP_SSWEEP: begin
+          saturation_sweep(int'(option), int'(a), int'(b), int'(c), int'($signed(field)), d);
+        end
+
         OP_NOTE: begin
           $display("BENCH NOTE step %0d at cycle %0d, %0d outputs in segment", a, cyc, out_count);
         end
@@ -1773,6 +1975,10 @@
           end
           if (timed_resets > 0)
             $display("BENCH NOTE %0d timed resets, %0d of their cut writes landed", timed_resets, timed_landed);
+          if (sweep_first_after[SWEEP_CLEAR] >= 0 && sweep_first_after[SWEEP_W1C] >= 0 &&
+              sweep_first_after[SWEEP_CLEAR] != sweep_first_after[SWEEP_W1C])
+            fail($sformatf("a clear of SAT_COUNT first missed the event at attempt %0d, a W1C of STATUS[12] at attempt %0d",
+                           sweep_first_after[SWEEP_CLEAR], sweep_first_after[SWEEP_W1C]));
           $display("BENCH NOTE %0d outputs checked, %0d mismatched, %0d samples sent, %0d cycles",
                    outputs_checked, out_mismatches, samples_sent, cyc);
           finish_run();
