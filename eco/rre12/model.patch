diff -ruN a/model/rre_model.py b/model/rre_model.py
--- a/model/rre_model.py	2026-12-25 02:48:52.302920424 +0000
+++ b/model/rre_model.py	2026-12-25 02:49:09.090319588 +0000
@@ -18,6 +18,9 @@
 * AXI accesses made between frames take effect before the next frame starts,
   and one made with at_output=True is performed in the cycle in which
   out_valid presents the last rendered frame;
+* a feedback word refused while the engine is busy waits at the port for at
+  least one cycle, and a write made with feedback_waiting=True is performed
+  in a cycle in which a word waits;
 * the engine takes LOOP_LATENCY, CARRIER_K and the reference frame when
   frame F starts, and reads a channel's parameter words and sets its clamp
   flag when frame f_c - E starts.
@@ -363,8 +366,9 @@
 STATUS_FB_DROPPED    = 1 << 10
 STATUS_BAD_CHANNEL   = 1 << 11
 STATUS_OUT_SATURATED = 1 << 12
+STATUS_FB_WAITED     = 1 << 13
 
-VERSION       = 2
+VERSION       = 3
 SAT_COUNT_MAX = 0xFFFF
 
 
@@ -504,12 +508,14 @@
         }
         return values.get(addr, 0)
 
-    def write(self, addr, data, strobe=0xF, at_output=False):
+    def write(self, addr, data, strobe=0xF, at_output=False, feedback_waiting=False):
         """Write data at a byte address under the byte strobes, as AXI would.
 
         With at_output=True the core performs the write in the cycle in which
         out_valid presents the last rendered frame. A saturation event of
         that frame then keeps STATUS[12] set, and counts one after a clear.
+        With feedback_waiting=True a feedback word is offered in the cycle of
+        the write, which keeps STATUS[13] set while the engine is busy.
         """
         addr &= 0xFFC
         mask = strobe_mask(strobe)
@@ -563,6 +569,8 @@
             self.status_flags |= STATUS_OUT_SATURATED
             if addr == SAT_COUNT and strobe & 0x3:
                 self.sat_count = 1
+        if feedback_waiting and self.engine_busy:
+            self.status_flags |= STATUS_FB_WAITED
 
     # ------------------------------------------------------------------------
     # Sample input
@@ -609,11 +617,13 @@
         acceptance fell and does not check that the frame is held.
 
         Returns False while the engine is busy (fb_ready low), whether or
-        not rendering is enabled, and True when the word is accepted. A word
-        accepted while rendering is disabled is dropped. It sets fb_dropped
-        and is neither compared with the sequence nor recorded in last_seq.
+        not rendering is enabled, and True when the word is accepted. A
+        refused word waits at the port and sets fb_waited. A word accepted
+        while rendering is disabled is dropped. It sets fb_dropped and is
+        neither compared with the sequence nor recorded in last_seq.
         """
         if self.engine_busy:
+            self.status_flags |= STATUS_FB_WAITED
             return False
         if not self.enable:
             self.status_flags |= STATUS_FB_DROPPED
diff -ruN a/model/test_rre_model.py b/model/test_rre_model.py
--- a/model/test_rre_model.py	2026-12-25 02:48:52.303056649 +0000
+++ b/model/test_rre_model.py	2026-12-25 02:49:41.498841287 +0000
@@ -719,7 +719,7 @@
     for channels, (e, top) in limits.items():
         assert (top + 2) * channels + 8 <= 512 < (top + 3) * channels + 8
         model = RreModel(channels)
-        assert model.read(rm.CONFIG) == 2 | channels << 8 | e << 16 | e << 24
+        assert model.read(rm.CONFIG) == 3 | channels << 8 | e << 16 | e << 24
         assert model.read(rm.LOOP_LATENCY) == e
         model.write(rm.LOOP_LATENCY, 0)
         assert model.read(rm.LOOP_LATENCY) == e
@@ -1148,3 +1148,148 @@
     model.reset()
     assert saturation(model) == (False, 0)
     assert model.read(rm.SAT_COUNT, at_output=True) == 0
+
+
+# ----------------------------------------------------------------------------
+# Feedback wait status
+# ----------------------------------------------------------------------------
+
+def waited(model):
+    return model.read(rm.STATUS) & rm.STATUS_FB_WAITED != 0
+
+
+def busy_setup():
+    model = RreModel(12)
+    upstream = Upstream(model, {c: sine_signal(30, 17) for c in range(12)})
+    model.write(rm.CHAN_ENABLE, rm.MASK32)
+    model.write(rm.CTRL, 1)
+    render(model, upstream, 5)
+    return model, upstream
+
+
+def test_config_revision3():
+    model = RreModel(12)
+    assert model.read(rm.CONFIG) == 0x0303_0C03
+    assert rm.STATUS_FB_WAITED == 1 << 13
+    assert not waited(model)
+
+
+def test_fb_waited_set_rule():
+    model, upstream = busy_setup()
+
+    # taken at once
+    assert model.feedback(rm.pack_feedback(seq=1))
+    assert model.engine_busy and not waited(model)
+
+    # offered while busy
+    assert not model.feedback(rm.pack_feedback(seq=2))
+    status = model.read(rm.STATUS)
+    assert status & rm.STATUS_FB_WAITED and status & 8
+    assert status >> 16 & 0xF == 1 and not status & rm.STATUS_SEQ_ERROR
+    model.write(rm.STATUS, rm.STATUS_FB_WAITED)
+    assert not waited(model)
+
+    # busy with rendering disabled
+    model.write(rm.CTRL, 0)
+    assert not model.feedback(rm.pack_feedback(seq=2))
+    status = model.read(rm.STATUS)
+    assert status & rm.STATUS_FB_WAITED and not status & rm.STATUS_FB_DROPPED
+    model.write(rm.STATUS, rm.STATUS_FB_WAITED)
+    model.write(rm.CTRL, 1)
+    last = model.load_frame(11)
+    render(model, upstream, last + 1 - model.frame_count)
+    assert not model.engine_busy and not waited(model)
+
+    # taken and dropped while rendering is disabled
+    model.write(rm.CTRL, 0)
+    for seq in (3, 4, 5):
+        assert model.feedback(rm.pack_feedback(seq=seq))
+    status = model.read(rm.STATUS)
+    assert status & rm.STATUS_FB_DROPPED and not status & rm.STATUS_FB_WAITED
+    assert not model.engine_busy
+
+    # the word held through a core reset is taken by an idle engine
+    model.write(rm.CTRL, 1)
+    assert model.feedback(rm.pack_feedback(seq=6))
+    assert not model.feedback(rm.pack_feedback(seq=7))
+    assert waited(model)
+    model.reset()
+    assert not waited(model)
+    assert model.feedback(rm.pack_feedback(seq=7))
+    assert model.read(rm.STATUS) == rm.STATUS_FB_DROPPED
+
+
+def test_fb_waited_clearing_strobes():
+    model, _ = busy_setup()
+    assert model.feedback(rm.pack_feedback(seq=1))
+    assert not model.feedback(rm.pack_feedback(seq=2))
+    model.push_sample(13, 0, 0)
+    before = model.read(rm.STATUS)
+    assert before == 0x1_0000 | rm.STATUS_FB_WAITED | rm.STATUS_BAD_CHANNEL | 8 | 1
+
+    # bit 13 lies in byte 1
+    for data, strobe in ((rm.STATUS_FB_WAITED, 0x1), (rm.STATUS_FB_WAITED, 0xD),
+                         (rm.STATUS_FB_WAITED, 0x0), (0, 0xF), (0, 0x2)):
+        model.write(rm.STATUS, data, strobe=strobe)
+        assert model.read(rm.STATUS) == before
+    model.write(rm.STATUS, rm.MASK32 & ~rm.STATUS_FB_WAITED)
+    assert model.read(rm.STATUS) == 0x1_0000 | rm.STATUS_FB_WAITED | 8 | 1
+    model.write(rm.STATUS, rm.STATUS_FB_WAITED, strobe=0x2)
+    assert model.read(rm.STATUS) == 0x1_0000 | 8 | 1
+
+    # all ones under byte 1 clears it with the other flags there
+    assert not model.feedback(rm.pack_feedback(seq=2))
+    model.push_sample(14, 0, 0)
+    model.write(rm.STATUS, rm.MASK32, strobe=0xE)
+    assert model.read(rm.STATUS) == 0x1_0000 | 8 | 1
+
+
+def test_fb_waited_same_cycle():
+    model, upstream = busy_setup()
+    assert model.feedback(rm.pack_feedback(seq=1))
+    assert not model.feedback(rm.pack_feedback(seq=2))
+
+    # a word waiting in the cycle of the clearing write keeps the bit
+    model.write(rm.STATUS, rm.STATUS_FB_WAITED, strobe=0x2, feedback_waiting=True)
+    assert waited(model)
+    model.write(rm.STATUS, rm.MASK32, feedback_waiting=True)
+    assert model.read(rm.STATUS) & 0xFF00 == rm.STATUS_FB_WAITED
+
+    # a word offered with any other write sets it
+    model.write(rm.STATUS, rm.STATUS_FB_WAITED)
+    assert not waited(model)
+    model.write(rm.MISS_THRESH, 5, feedback_waiting=True)
+    assert waited(model)
+    model.write(rm.STATUS, rm.STATUS_FB_WAITED, strobe=0x1, feedback_waiting=True)
+    assert waited(model)
+    model.write(rm.STATUS, rm.STATUS_FB_WAITED)
+    assert not waited(model)
+
+    # an idle engine would take the word, so the clear stands
+    render(model, upstream, model.load_frame(11) + 1 - model.frame_count)
+    assert not model.engine_busy
+    assert model.feedback(rm.pack_feedback(seq=2))
+    assert not model.feedback(rm.pack_feedback(seq=3))
+    render(model, upstream, model.load_frame(11) + 1 - model.frame_count)
+    assert not model.engine_busy and waited(model)
+    model.write(rm.STATUS, rm.STATUS_FB_WAITED, strobe=0x2, feedback_waiting=True)
+    assert not waited(model)
+
+
+def test_fb_waited_core_reset():
+    model, upstream = busy_setup()
+    assert model.feedback(rm.pack_feedback(seq=1))
+    assert not model.feedback(rm.pack_feedback(seq=2), during_hold=True)
+    render(model, upstream, 3)
+    assert waited(model)
+
+    # the bit outlasts the epoch
+    render(model, upstream, model.load_frame(11) + 1 - model.frame_count)
+    assert not model.engine_busy and waited(model)
+
+    # a core reset clears it, and the next word is taken at once
+    model.reset()
+    assert not waited(model) and model.read(rm.CONFIG) == 0x0303_0C03
+    model.write(rm.CTRL, 1)
+    assert model.feedback(rm.pack_feedback(seq=3))
+    assert not waited(model)
