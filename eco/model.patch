diff -ruN a/model/rre_model.py b/model/rre_model.py
--- a/model/rre_model.py	2026-12-24 06:47:23.080131824 +0000
+++ b/model/rre_model.py	2026-12-24 06:49:42.510579307 +0000
@@ -15,7 +15,9 @@
   render_frame() renders next (frame_count), so its epoch starts at
   frame_count + 1, or with during_hold=True during a hold before that
   frame, so its epoch starts at frame_count;
-* AXI accesses made between frames take effect before the next frame starts;
+* AXI accesses made between frames take effect before the next frame starts,
+  and one made with at_output=True is performed in the cycle in which
+  out_valid presents the last rendered frame;
 * the engine takes LOOP_LATENCY, CARRIER_K and the reference frame when
   frame F starts, and reads a channel's parameter words and sets its clamp
   flag when frame f_c - E starts.
@@ -117,6 +119,12 @@
     return sat(16, rhe(accumulator, 8))
 
 
+def output_clamped(accumulator):
+    """True when the rounded frame sum lies outside the 16-bit range."""
+    rounded = rhe(accumulator, 8)
+    return sat(16, rounded) != rounded
+
+
 # ----------------------------------------------------------------------------
 # Delay to taps and interpolator
 # ----------------------------------------------------------------------------
@@ -348,13 +356,16 @@
 UNDERRUN_FLAGS = 0x02C
 LOADED         = 0x030
 CONFIG         = 0x034
+SAT_COUNT      = 0x038
 
-STATUS_STALE       = 1 << 8
-STATUS_SEQ_ERROR   = 1 << 9
-STATUS_FB_DROPPED  = 1 << 10
-STATUS_BAD_CHANNEL = 1 << 11
+STATUS_STALE         = 1 << 8
+STATUS_SEQ_ERROR     = 1 << 9
+STATUS_FB_DROPPED    = 1 << 10
+STATUS_BAD_CHANNEL   = 1 << 11
+STATUS_OUT_SATURATED = 1 << 12
 
-VERSION = 1
+VERSION       = 2
+SAT_COUNT_MAX = 0xFFFF
 
 
 def strobe_mask(strobe):
@@ -397,6 +408,9 @@
         self.carrier_k = 0
         self.ref_frame = [0, 0]
         self.status_flags = 0
+        self.sat_count = 0
+        self.last_saturated = False
+        self.saturation_before = (0, 0)
         self.last_seq = 0
         self.seq_valid = False
         self.miss_flags = 0
@@ -455,15 +469,25 @@
     # AXI access
     # ------------------------------------------------------------------------
 
-    def read(self, addr):
-        """Read the 32-bit word at a byte address, as an AXI read would."""
+    def read(self, addr, at_output=False):
+        """Read the 32-bit word at a byte address, as an AXI read would.
+
+        With at_output=True the core performs the read in the cycle in which
+        out_valid presents the last rendered frame, so the saturation flag
+        and count read as they were before that frame's event.
+        """
         addr &= 0xFFC
         if 0x400 <= addr < 0x800:
             return self.memory[(addr - 0x400) >> 2]
         mask = (1 << self.channels) - 1
+        status = self._status()
+        count = self.sat_count
+        if at_output:
+            flag, count = self.saturation_before
+            status = (status & ~STATUS_OUT_SATURATED) | flag
         values = {
             CTRL:           int(self.enable) | (int(self.swap_pending) << 1),
-            STATUS:         self._status(),
+            STATUS:         status,
             CHAN_ENABLE:    self.chan_enable,
             LOOP_LATENCY:   self.loop_latency,
             MISS_THRESH:    self.miss_thresh,
@@ -476,11 +500,17 @@
             UNDERRUN_FLAGS: self.underrun_flags & mask,
             LOADED:         self.loaded & mask,
             CONFIG:         self._config(),
+            SAT_COUNT:      count,
         }
         return values.get(addr, 0)
 
-    def write(self, addr, data, strobe=0xF):
-        """Write data at a byte address under the byte strobes, as AXI would."""
+    def write(self, addr, data, strobe=0xF, at_output=False):
+        """Write data at a byte address under the byte strobes, as AXI would.
+
+        With at_output=True the core performs the write in the cycle in which
+        out_valid presents the last rendered frame. A saturation event of
+        that frame then keeps STATUS[12] set, and counts one after a clear.
+        """
         addr &= 0xFFC
         mask = strobe_mask(strobe)
         data &= mask
@@ -524,6 +554,15 @@
             self.range_flags &= ~data
         elif addr == UNDERRUN_FLAGS:
             self.underrun_flags &= ~data
+        elif addr == SAT_COUNT:
+            if strobe & 0x3:
+                self.sat_count = 0
+
+        # event of the same cycle
+        if at_output and self.last_saturated:
+            self.status_flags |= STATUS_OUT_SATURATED
+            if addr == SAT_COUNT and strobe & 0x3:
+                self.sat_count = 1
 
     # ------------------------------------------------------------------------
     # Sample input
@@ -673,6 +712,14 @@
         if epoch is not None and self.load_frame(self.channels - 1, epoch) == k:
             self.epoch = None
 
+        # saturation status
+        flag = self.status_flags & STATUS_OUT_SATURATED
+        self.saturation_before = (flag, self.sat_count)
+        self.last_saturated = output_clamped(acc_i) or output_clamped(acc_q)
+        if self.last_saturated:
+            self.status_flags |= STATUS_OUT_SATURATED
+            self.sat_count = min(SAT_COUNT_MAX, self.sat_count + 1)
+
         self._frame = k + 1
         return output_sample(acc_i), output_sample(acc_q)
 
diff -ruN a/model/test_rre_model.py b/model/test_rre_model.py
--- a/model/test_rre_model.py	2026-12-24 06:47:23.080199519 +0000
+++ b/model/test_rre_model.py	2026-12-24 06:50:41.705892638 +0000
@@ -719,7 +719,7 @@
     for channels, (e, top) in limits.items():
         assert (top + 2) * channels + 8 <= 512 < (top + 3) * channels + 8
         model = RreModel(channels)
-        assert model.read(rm.CONFIG) == 1 | channels << 8 | e << 16 | e << 24
+        assert model.read(rm.CONFIG) == 2 | channels << 8 | e << 16 | e << 24
         assert model.read(rm.LOOP_LATENCY) == e
         model.write(rm.LOOP_LATENCY, 0)
         assert model.read(rm.LOOP_LATENCY) == e
@@ -939,3 +939,212 @@
     # a stopped stream of every channel is an ordinary hold
     model.write(rm.CHAN_ENABLE, 0b11)
     assert model.render_frame() is None and not model.stalled
+
+
+# ----------------------------------------------------------------------------
+# Saturation status
+# ----------------------------------------------------------------------------
+
+# Channels 0 to 5 sum at unit gain, channel 6 at 8/2047 of it and channel 7
+# at 1/2047, half a sample off the grid, so that any frame sum can be built.
+SUM_DELAYS = [10 << 24] * 7 + [21 << 23]
+SUM_GAINS  = [FULL_GAIN] * 6 + [256, 32]
+BIG_STEP   = 6 * UNIT_GC
+MID_STEP   = 6 * 8
+FINE_MU    = 2048
+
+_fine_taps = {}
+
+
+def fine_taps(value):
+    """Four taps whose interpolated value at mu = 1/2 is 'value', or None."""
+    if not _fine_taps:
+        rng = random.Random(11)
+        for _ in range(60000):
+            taps = tuple(rng.randint(-128, 127) for _ in range(4))
+            _fine_taps.setdefault(rm.farrow(taps, FINE_MU), taps)
+    return _fine_taps.get(value)
+
+
+def lane_samples(target):
+    """Samples of channels 0 to 6 and the taps of channel 7 for one lane."""
+    base = round(target / BIG_STEP)
+    for big in sorted(range(base - 3, base + 4), key=lambda v: abs(v - base)):
+        if not -768 <= big <= 762:
+            continue
+        for middle in range(-128, 128):
+            taps = fine_taps(target - BIG_STEP * big - MID_STEP * middle)
+            if taps is not None:
+                share, extra = divmod(big, 6)
+                return [share + 1] * extra + [share] * (6 - extra) + [middle], taps
+    raise AssertionError(f"no samples sum to {target}")
+
+
+def summing_setup():
+    model = RreModel(8)
+    for channel in range(8):
+        program(model, 1, channel, c0=SUM_DELAYS[channel], gain=SUM_GAINS[channel])
+    model.write(rm.CHAN_ENABLE, 0xFF)
+    model.write(rm.CTRL, 1)
+    rows = {}
+    signals = {c: (lambda n, c=c: rows.get((n, c), (0, 0))) for c in range(8)}
+    upstream = Upstream(model, signals)
+    start_epoch(model, upstream, rm.pack_feedback())
+    render(model, upstream, 16)
+    return model, upstream, rows
+
+
+def sum_frame(model, upstream, rows, sum_i, sum_q):
+    """Render up to and including a frame whose sums are sum_i and sum_q."""
+    k = upstream.next_index + 12
+    lanes = [lane_samples(sum_i), lane_samples(sum_q)]
+    for c in range(7):
+        rows[(k - 10, c)] = (lanes[0][0][c], lanes[1][0][c])
+    for t in range(4):
+        rows[(k - 12 + t, 7)] = (lanes[0][1][t], lanes[1][1][t])
+    render(model, upstream, k - model.frame_count)
+    out = render(model, upstream, 1)[0]
+    summed = [t for t in model.last_slots if t.summed]
+    assert len(summed) == 8 and model.last_slots[7].mu == FINE_MU
+    assert sum(t.r_i for t in summed) == sum_i and sum(t.r_q for t in summed) == sum_q
+    return out
+
+
+def saturation(model):
+    return model.read(rm.STATUS) & rm.STATUS_OUT_SATURATED != 0, model.read(rm.SAT_COUNT)
+
+
+def test_output_clamped():
+    cases = ((8388479, 32767, False), (8388480, 32767, True), (8388481, 32767, True),
+             (8388352, 32767, False), (8388225, 32767, False), (8388224, 32766, False),
+             (8388608, 32767, True), (8388736, 32767, True), (8388737, 32767, True),
+             (-8388480, -32768, False), (-8388608, -32768, False), (-8388736, -32768, False),
+             (-8388737, -32768, True), (-8388991, -32768, True), (-8388992, -32768, True),
+             (0, 0, False), (-(1 << 29), -32768, True), ((1 << 29) - 1, 32767, True))
+    for accumulator, out, clamped in cases:
+        assert rm.output_sample(accumulator) == out, accumulator
+        assert rm.output_clamped(accumulator) == clamped, accumulator
+
+
+def test_saturation_follows_clamp():
+    model, upstream, rows = summing_setup()
+    assert saturation(model) == (False, 0)
+    cases = (((8388608, 0), (32767, 0), True),
+             ((0, 8388481), (0, 32767), True),
+             ((-8388737, -8388737), (-32768, -32768), True),
+             ((8388479, -8388736), (32767, -32768), False),
+             ((8388480, 100), (32767, 0), True),
+             ((-8388736, 8388352), (-32768, 32767), False),
+             ((-8388480, 8388224), (-32768, 32766), False),
+             ((-8388608, -8388608), (-32768, -32768), False),
+             ((100, -8388992), (0, -32768), True),
+             ((8388736, -8388737), (32767, -32768), True),
+             ((9000000, -9300000), (32767, -32768), True))
+    count = 0
+    for (sum_i, sum_q), out, clamped in cases:
+        assert sum_frame(model, upstream, rows, sum_i, sum_q) == out
+        assert model.last_saturated == clamped
+        count += clamped
+        assert saturation(model) == (clamped, count), (sum_i, sum_q)
+        model.write(rm.STATUS, rm.STATUS_OUT_SATURATED)
+        render(model, upstream, 4)
+        assert saturation(model) == (False, count)
+
+
+def test_saturation_of_disabled_channel():
+    # channel 0 carries full-scale samples that would clamp both lanes
+    model, upstream, rows = summing_setup()
+    model.write(rm.CHAN_ENABLE, 0xFE)
+    k = upstream.next_index + 12
+    for c in range(6):
+        rows[(k - 10, c)] = (127, -128)
+    render(model, upstream, k - model.frame_count)
+    out = render(model, upstream, 1)[0]
+    assert out == (rm.output_sample(5 * BIG_STEP * 127), rm.output_sample(-5 * BIG_STEP * 128))
+    assert model.last_slots[0].r_i == BIG_STEP * 127 and not model.last_slots[0].summed
+    assert saturation(model) == (False, 0)
+
+    model.write(rm.CHAN_ENABLE, 0xFF)
+    k = upstream.next_index + 12
+    for c in range(6):
+        rows[(k - 10, c)] = (127, -128)
+    render(model, upstream, k + 1 - model.frame_count)
+    assert model.last_slots[0].summed
+    assert saturation(model) == (True, 1)
+
+
+def test_saturation_count_holds():
+    model, upstream, rows = summing_setup()
+    model.sat_count = rm.SAT_COUNT_MAX - 2
+    for expected in (rm.SAT_COUNT_MAX - 1, rm.SAT_COUNT_MAX, rm.SAT_COUNT_MAX):
+        sum_frame(model, upstream, rows, 9000000, 0)
+        assert model.read(rm.SAT_COUNT) == expected
+    model.write(rm.SAT_COUNT, 0, strobe=0x2)
+    assert model.read(rm.SAT_COUNT) == 0
+    sum_frame(model, upstream, rows, 0, -9000000)
+    assert model.read(rm.SAT_COUNT) == 1
+
+
+def test_saturation_same_cycle():
+    model, upstream, rows = summing_setup()
+    for _ in range(3):
+        sum_frame(model, upstream, rows, 9000000, 0)
+    assert saturation(model) == (True, 3)
+
+    # reads in the cycle of the event see the values before it
+    assert model.read(rm.SAT_COUNT, at_output=True) == 2
+    model.write(rm.STATUS, rm.STATUS_OUT_SATURATED)
+    sum_frame(model, upstream, rows, 9000000, 0)
+    assert model.read(rm.STATUS, at_output=True) & rm.STATUS_OUT_SATURATED == 0
+    assert model.read(rm.STATUS) & rm.STATUS_OUT_SATURATED
+
+    # a clear in the cycle of the event leaves the count at 1
+    model.write(rm.SAT_COUNT, 0, strobe=0x1, at_output=True)
+    assert saturation(model) == (True, 1)
+    sum_frame(model, upstream, rows, 9000000, 0)
+    model.write(rm.SAT_COUNT, 0xFFFF_FFFF, strobe=0x2, at_output=True)
+    assert saturation(model) == (True, 1)
+
+    # a W1C in the cycle of the event leaves the flag set
+    model.write(rm.STATUS, rm.STATUS_OUT_SATURATED, at_output=True)
+    assert saturation(model) == (True, 1)
+
+    # in the cycle of a sample that is not clamped both clear
+    sum_frame(model, upstream, rows, 8388479, -8388736)
+    model.write(rm.STATUS, rm.STATUS_OUT_SATURATED, at_output=True)
+    model.write(rm.SAT_COUNT, 0, at_output=True)
+    assert saturation(model) == (False, 0)
+
+
+def test_saturation_clearing_strobes():
+    model, upstream, rows = summing_setup()
+    for _ in range(5):
+        sum_frame(model, upstream, rows, -9000000, 9000000)
+    assert saturation(model) == (True, 5)
+    for strobe in (0x0, 0xC, 0x4, 0x8):
+        model.write(rm.SAT_COUNT, 0xFFFF_FFFF, strobe=strobe)
+        assert model.read(rm.SAT_COUNT) == 5
+    model.write(rm.SAT_COUNT, 0, strobe=0x1)
+    assert model.read(rm.SAT_COUNT) == 0
+    sum_frame(model, upstream, rows, -9000000, 0)
+    model.write(rm.SAT_COUNT, 0, strobe=0x2)
+    assert model.read(rm.SAT_COUNT) == 0
+
+    # STATUS[12] lies in byte 1
+    model.write(rm.STATUS, 0xFFFF_EFFF)
+    model.write(rm.STATUS, rm.STATUS_OUT_SATURATED, strobe=0x1)
+    model.write(rm.STATUS, rm.STATUS_OUT_SATURATED, strobe=0xD)
+    assert saturation(model) == (True, 0)
+    model.write(rm.STATUS, rm.STATUS_OUT_SATURATED, strobe=0x2)
+    assert saturation(model) == (False, 0)
+    assert model.read(0x038 + 2) == 0 and model.read(0x03C) == 0
+
+
+def test_saturation_core_reset():
+    model, upstream, rows = summing_setup()
+    for _ in range(2):
+        sum_frame(model, upstream, rows, 0, 9000000)
+    assert saturation(model) == (True, 2)
+    model.reset()
+    assert saturation(model) == (False, 0)
+    assert model.read(rm.SAT_COUNT, at_output=True) == 0
