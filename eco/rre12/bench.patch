diff -ruN a/tb/gen_vectors.py b/tb/gen_vectors.py
--- a/tb/gen_vectors.py	2026-12-25 02:48:52.303271942 +0000
+++ b/tb/gen_vectors.py	2026-12-25 02:53:06.990226418 +0000
@@ -16,7 +16,7 @@
 from rre_model import (CARRIER_K, CHAN_ENABLE, CONFIG, CTRL, FRAME_COUNT,  # noqa: E402
                        LOADED, LOOP_LATENCY, MISS_FLAGS, MISS_THRESH,
                        RANGE_FLAGS, REF_FRAME0, REF_FRAME1, SAT_COUNT,
-                       SAT_COUNT_MAX, STATUS, STATUS_OUT_SATURATED,
+                       SAT_COUNT_MAX, STATUS, STATUS_FB_WAITED, STATUS_OUT_SATURATED,
                        UNDERRUN_FLAGS, RreModel, channel_words, farrow,
                        output_sample, pack_feedback, param_address, phase_index,
                        rhe, sine_cosine, wrap)
@@ -29,7 +29,7 @@
 E            = 3
 R            = 3
 L_MAX        = 40
-CONFIG_VALUE = 0x0303_0C02
+CONFIG_VALUE = 0x0303_0C03
 # Frames by which the bench's feedback placement trails the output
 FB_LEAD      = -(-(N + 8 - 1 + 4) // N)
 ALL          = (1 << N) - 1
@@ -77,6 +77,8 @@
 OP_FBGAP   = 0x1D
 OP_TRESET  = 0x1E
 OP_SSWEEP  = 0x1F
+OP_FBOFFER = 0x20
+OP_WSWEEP  = 0x21
 
 FORK_SWITCH = 1
 
@@ -408,11 +410,14 @@
         dv = tuple(self.rand.randint(-vspan, vspan) for _ in range(3))
         return self.word(dp, dv, seq)
 
-    def feedback(self, word, start, slot=6):
-        """Feedback accepted in frame start - 1, slot 'slot', epoch at start."""
+    def feedback(self, word, start, slot=6, trail=0):
+        """Feedback accepted in frame start - 1, slot 'slot', epoch at start.
+        With 'trail' the next word is offered in the cycles after, and waits."""
         accept = start - 1
         if not 0 <= slot < N:
             raise ScenarioError(f"slot {slot} outside the frame")
+        if not 0 <= trail < 16:
+            raise ScenarioError(f"trail of {trail} cycles")
         if self.frame > accept:
             raise ScenarioError(f"model already past frame {accept}")
         if self.hw_frame > accept - FB_LEAD - 1:
@@ -422,9 +427,11 @@
         for m in self.models:
             if not m.feedback(word):
                 raise ScenarioError(f"engine busy at frame {accept}")
+            if trail and m.feedback(~word & ((1 << 64) - 1)):
+                raise ScenarioError("word after an accepted one taken")
         affected = start + latency
         busy_end = start + latency + (N - 1) * R
-        self.command(OP_FB, accept, word >> 32, word, affected, option=slot, field=busy_end)
+        self.command(OP_FB, accept, word >> 32, word, affected, option=slot | trail << 4, field=busy_end)
         self.busy_until = busy_end
         self.hw_frame = accept + slot / N
         return affected
@@ -479,6 +486,26 @@
         self.hw_frame = frame + 0.5
         return frame
 
+    def offer(self, word, cycles):
+        """Offered for 'cycles' cycles while the engine is busy, and withdrawn."""
+        self.settle()
+        for m in self.models:
+            if m.feedback(word):
+                raise ScenarioError("word offered to an idle engine")
+        self.command(OP_FBOFFER, cycles, word >> 32, word)
+        self.advance_hw(cycles + 2)
+
+    def waited_sweep(self, kind, attempts=12, lead=11):
+        """A read (kind 0) or W1C (kind 1) of STATUS swept over one-cycle
+        offers while frames are held with the engine busy. The bit is cleared
+        afterwards, so the model need not follow the sweep."""
+        self.settle()
+        if not self.model().engine_busy:
+            raise ScenarioError("fb_waited sweep with the engine idle")
+        self.command(OP_WSWEEP, attempts, option=kind, field=lead)
+        self.advance_hw(attempts * (3 * AXI_CYCLES + lead + 40))
+        self.write(STATUS, STATUS_FB_WAITED, 0x2)
+
     # ------------------------------------------------------------------------
     # Resets and random traffic
     # ------------------------------------------------------------------------
@@ -517,12 +544,14 @@
         if memory is not None:
             self.models[0].memory = memory
         self._new_segment()
-        want = self.models[0].read(addr)
-        self.command(OP_CRESET, length, addr, want, cut_addr or 0, option=variant)
-        self.advance_hw(4 * length + 4 * AXI_CYCLES)
+        # The word held through the reset is taken before the AXI side can
+        # accept the read that follows it.
         if variant & 0x10:
             if not self.models[0].feedback(stage_word):
                 raise ScenarioError("engine busy after a core reset")
+        want = self.models[0].read(addr)
+        self.command(OP_CRESET, length, addr, want, cut_addr or 0, option=variant)
+        self.advance_hw(4 * length + 4 * AXI_CYCLES)
 
     def both_reset(self, length=8, addr=CONFIG, variant=2):
         memory = self.memory if self.unknown else list(self.models[0].memory)
@@ -1932,6 +1961,106 @@
     return s
 
 
+# ----------------------------------------------------------------------------
+# Feedback wait status
+# ----------------------------------------------------------------------------
+
+def status_is(s, waited, busy):
+    """Reads STATUS and checks that the scenario reached the intended state."""
+    value = s.read(STATUS)
+    if bool(value & STATUS_FB_WAITED) != waited or bool(value & 8) != busy:
+        raise ScenarioError(f"STATUS {value:08x}, expected fb_waited {waited} and engine_busy {busy}")
+    return value
+
+
+def run_fb_waited():
+    s = Scenario("fb_waited", 1010)
+    check_constants(s)
+    status_is(s, False, False)
+    buffers = [[random_channel(s.rand) for _ in range(N)] for _ in range(2)]
+    load_buffer(s, 0, buffers[0])
+    load_buffer(s, 1, buffers[1])
+    configure(s, E, carrier_word(s.rand), ref0=0, ref1=120)
+    start(s, 4000)
+    s.wait(4)
+
+    # A word taken at once leaves the bit clear while its epoch runs
+    s.feedback(s.random_word(), s.soon(), slot=5)
+    status_is(s, False, True)
+    s.resume()
+
+    # A word offered in the cycle after an acceptance waits and sets it
+    s.feedback(s.random_word(), max(s.busy_until + 3, s.soon()), slot=N - 1, trail=1)
+    status_is(s, True, True)
+
+    # Only a 1 in bit 13 with byte 1 strobed clears it. Frames are held with
+    # the engine busy and no word waiting.
+    others = NONE & ~STATUS_FB_WAITED
+    for data, strobe in ((STATUS_FB_WAITED, 0x1), (STATUS_FB_WAITED, 0xD), (STATUS_FB_WAITED, 0x0),
+                         (0, 0xF), (others, 0xF)):
+        s.write(STATUS, data, strobe)
+        status_is(s, True, True)
+    s.write(STATUS, STATUS_FB_WAITED, 0x2)
+    status_is(s, False, True)
+    s.offer(s.random_word(seq=0), 1)
+    status_is(s, True, True)
+    s.write(STATUS, NONE, 0xE)
+    status_is(s, False, True)
+
+    # Reads and W1Cs against one-cycle offers, swept over the cycles
+    s.waited_sweep(0)
+    s.waited_sweep(1)
+    status_is(s, False, True)
+
+    # An AXI reset alone leaves the bit, once cutting a read of STATUS
+    s.offer(s.random_word(seq=0), 4)
+    s.axi_reset(variant=0x3, length=8, cut_addr=STATUS, addr=STATUS)
+    status_is(s, True, True)
+    s.axi_reset(variant=0x2, length=12, addr=STATUS)
+    status_is(s, True, True)
+    s.write(STATUS, STATUS_FB_WAITED, 0x2)
+
+    # With rendering disabled during the epoch a word still waits
+    s.write(CTRL, 0)
+    s.offer(s.random_word(seq=0), 3)
+    status_is(s, True, True)
+    s.write(STATUS, STATUS_FB_WAITED, 0x2)
+    s.write(CTRL, 1)
+    s.resume()
+    s.run_to(s.busy_until + 2)
+    status_is(s, False, False)
+
+    # Words taken and dropped while rendering is disabled leave it clear
+    s.write(CTRL, 0)
+    for _ in range(3):
+        s.feedback_now(s.random_word(seq=0))
+    if not status_is(s, False, False) & 0x400:
+        raise ScenarioError("dropped words did not set fb_dropped")
+    s.write(STATUS, 0x400)
+    s.write(CTRL, 1)
+    s.resume()
+
+    # A core reset clears it, and a word held through the reset, which is
+    # offered in the first cycle after it, leaves it clear
+    s.feedback(s.random_word(), s.soon(), slot=2)
+    s.offer(s.random_word(seq=0), 2)
+    status_is(s, True, True)
+    s.core_reset(variant=0x12, length=8, addr=STATUS, stage_word=s.random_word(seq=3))
+    status_is(s, False, False)
+    check_constants(s)
+
+    # After the reset a word held while the engine is busy sets it again
+    configure(s, E + 2, carrier_word(s.rand), ref0=0, ref1=120)
+    start(s, 400)
+    s.wait(4)
+    first = s.feedback(s.random_word(), s.soon(), slot=7)
+    s.feedback_held(s.random_word(), first + 2)
+    s.run_to(s.busy_until + 2)
+    status_is(s, True, False)
+    s.end()
+    return s
+
+
 RUNS = {
     "workload":    run_workload,
     "loop_max":    lambda: run_loop("loop_max", L_MAX, 202, 8),
@@ -1943,6 +2072,7 @@
     "enable_stop": run_enable_stop,
     "saturation":  run_saturation,
     "saturation_hold": run_saturation_hold,
+    "fb_waited":   run_fb_waited,
 }
 
 
diff -ruN a/tb/rre_tb.sv b/tb/rre_tb.sv
--- a/tb/rre_tb.sv	2026-12-25 02:48:52.303386978 +0000
+++ b/tb/rre_tb.sv	2026-12-25 02:53:06.991115342 +0000
@@ -36,6 +36,8 @@
   localparam logic [11:0] STATUS_ADDR    = 12'h004;
   localparam logic [11:0] SAT_COUNT_ADDR = 12'h038;
   localparam int          OUT_SATURATED  = 12;
+  localparam int          FB_WAITED      = 13;
+  localparam int          ENGINE_BUSY    = 3;
 
   // Drivers act just after the falling edge and monitors sample just after
   // them, so that both see the values the next rising edge will capture.
@@ -75,6 +77,8 @@
   localparam logic [7:0] OP_FBGAP   = 8'h1D;
   localparam logic [7:0] OP_TRESET  = 8'h1E;
   localparam logic [7:0] OP_SSWEEP  = 8'h1F;
+  localparam logic [7:0] OP_FBOFFER = 8'h20;
+  localparam logic [7:0] OP_WSWEEP  = 8'h21;
 
   localparam int FORK_SWITCH = 1;
 
@@ -185,6 +189,13 @@
     finish_run();
   endfunction
 
+  // Checks of the feedback wait status also raise $error, so that the
+  // simulator's own exit status shows the failure.
+  function automatic void waited_fail(input string text);
+    fail(text);
+    $error("fb_waited: %s", text);
+  endfunction
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -961,8 +972,10 @@
   // ==========================================================================
 
   // Presents one word, holds it until accepted and returns the label of the
-  // accepting edge.
-  task automatic feedback_send(input logic [63:0] word, input int timeout, output longint label, output bit taken);
+  // accepting edge. With 'trail' the next word follows in the cycles after
+  // the acceptance, while the engine is busy, and must not be taken.
+  task automatic feedback_send(input logic [63:0] word, input int timeout, output longint label, output bit taken,
+                               input int trail = 0);
     int unsigned count;
     int          waited;
     core_step();
@@ -975,9 +988,16 @@
     forever begin
       core_step();
       if (fb_hs_count != count) begin
-        fb_valid = 1'b0;
         label = fb_hs_label;
         taken = 1'b1;
+        if (trail > 0) begin
+          count   = fb_hs_count;
+          fb_data = ~word;
+          repeat (trail) core_step();
+          if (fb_hs_count != count)
+            waited_fail($sformatf("word offered in the %0d cycles after the acceptance at cycle %0d was taken", trail, label));
+        end
+        fb_valid = 1'b0;
         return;
       end
       waited++;
@@ -1002,6 +1022,24 @@
     fb_entries++;
   endtask
 
+  // Offers a word for 'cycles' core cycles while fb_ready is low. The word
+  // must not be taken, and fb_valid is low again from the cycle after.
+  task automatic feedback_offer(input logic [63:0] word, input int cycles, input string what);
+    int unsigned count;
+    core_step();
+    count    = fb_hs_count;
+    fb_data  = word;
+    fb_valid = 1'b1;
+    repeat (cycles) begin
+      if (fb_ready !== 1'b0)
+        waited_fail($sformatf("%s: fb_ready high at cycle %0d, expected the engine busy", what, cyc + 1));
+      core_step();
+    end
+    fb_valid = 1'b0;
+    if (fb_hs_count != count)
+      waited_fail($sformatf("%s: the word offered while the engine was busy was taken", what));
+  endtask
+
   function automatic int as_frame(input logic [31:0] value);
     return (value == NONE) ? -1 : int'(value);
   endfunction
@@ -1019,7 +1057,7 @@
   // Handshake in slot 'slot' of frame 'frame'. Once frame - FB_LEAD has
   // left, the frame's first S1 cycle is known from the steady frame rhythm.
   task automatic feedback_at(input logic [63:0] word, input int frame, input int slot,
-                             input int affected, input int busy_end);
+                             input int affected, input int busy_end, input int trail);
     longint target;
     longint label;
     bit     taken;
@@ -1032,7 +1070,7 @@
     do
       core_step();
     while (cyc < target - 2);
-    feedback_send(word, 8 * CHANNELS * 64, label, taken);
+    feedback_send(word, 8 * CHANNELS * 64, label, taken, trail);
     if (!taken)
       fail($sformatf("feedback word for frame %0d never accepted", frame));
     else begin
@@ -1679,6 +1717,126 @@
   endtask
 
   // ==========================================================================
+  // Feedback wait sweeps
+  // ==========================================================================
+
+  // Sweep kinds
+  localparam int WAIT_READ = 0;
+  localparam int WAIT_W1C  = 1;
+
+  int wait_first_after [2] = '{-1, -1};
+
+  // With the engine busy and frames held, attempt i offers a word in one
+  // core cycle X alone and presents an access to STATUS at the AXI edge in
+  // core cycle X - lead + i, so that successive attempts move the access one
+  // core cycle later against the offer. A read, made after a clear, returns
+  // fb_waited 0 while it is performed up to the cycle of the offer and 1
+  // from the next. A W1C of bit 13 with byte 1 strobed, read back later,
+  // leaves the bit set while it is performed up to the cycle of the offer
+  // and clears it from the next. Each sweep must change over exactly once.
+  task automatic waited_sweep(input int kind, input int attempts, input int lead);
+    bit          seen [SWEEP_DEPTH];
+    longint      offer_label;
+    longint      access_label;
+    int          first_after;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          aborted;
+    string       what;
+    realtime     after_offer;
+    real         response_lag;
+    real         least_lag;
+
+    least_lag = 1.0e9;
+    if (attempts > SWEEP_DEPTH || attempts < 2 || lead < 0)
+      fatal($sformatf("fb_waited sweep of %0d attempts, lead %0d", attempts, lead));
+    for (int i = 0; i < attempts; i++) begin
+      what = $sformatf("fb_waited sweep %0d, attempt %0d", kind, i);
+      if (kind == WAIT_READ) begin
+        write_checked(STATUS_ADDR, 32'h1 << FB_WAITED, 4'h2, 0, 0, 1'b0, OKAY);
+        axi_read(STATUS_ADDR, 0, 1'b0, data, resp, aborted);
+        if (aborted || resp !== OKAY || data[FB_WAITED] !== 1'b0 || data[ENGINE_BUSY] !== 1'b1)
+          waited_fail($sformatf("%s: STATUS %h (%b) after the clear, expected fb_waited 0 with the engine busy",
+                                what, data, resp));
+      end
+
+      core_step();
+      offer_label  = cyc + lead + 16;
+      access_label = offer_label - lead + i;
+      fork
+        begin : access
+          while (cyc + 8 < access_label)
+            core_step();
+          align_axi(access_label);
+          if (kind == WAIT_READ)
+            axi_read(STATUS_ADDR, 0, 1'b0, data, resp, aborted);
+          else
+            axi_write(STATUS_ADDR, 32'h1 << FB_WAITED, (i % 2) ? 4'hE : 4'h2, 0, 0, 1'b0, resp, aborted);
+          if (aborted || resp !== OKAY)
+            waited_fail($sformatf("%s: access answered %b", what, resp));
+        end
+        begin : offer
+          do
+            core_step();
+          while (cyc < offer_label - 2);
+          if (cyc != offer_label - 2)
+            fatal($sformatf("%s: offer for cycle %0d placed late", what, offer_label));
+          feedback_offer(64'hF000_0000_0000_0000 | 64'(i), 1, what);
+        end
+      join
+
+      if (kind == WAIT_READ) begin
+        seen[i] = (data[FB_WAITED] === 1'b0);
+        // A read that returns 1 was performed in the cycle after the offer or
+        // later, and its response comes at least three core cycles after it.
+        if (!seen[i]) begin
+          after_offer  = core_rise_time + real'(offer_label + 1 - core_rise_label) * core_period_seen;
+          response_lag = (read_valid_time - after_offer) / core_period_seen;
+          if (response_lag < 3.0 - 0.001)
+            waited_fail($sformatf("%s: fb_waited read as 1 %0.2f core cycles after the cycle of the offer, under 3",
+                                  what, response_lag));
+          if (response_lag < least_lag)
+            least_lag = response_lag;
+        end
+      end else begin
+        axi_read(STATUS_ADDR, 0, 1'b0, data, resp, aborted);
+        if (aborted || resp !== OKAY)
+          waited_fail($sformatf("%s: read back answered %b", what, resp));
+        seen[i] = (data[FB_WAITED] === 1'b1);
+      end
+      if (data[ENGINE_BUSY] !== 1'b1)
+        waited_fail($sformatf("%s: STATUS %h shows the engine idle", what, data));
+    end
+
+    first_after = -1;
+    for (int i = 0; i < attempts; i++) begin
+      if (!seen[i] && first_after < 0)
+        first_after = i;
+      if (seen[i] && first_after >= 0)
+        waited_fail($sformatf("fb_waited sweep %0d: attempt %0d meets the offer after attempt %0d missed it",
+                              kind, i, first_after));
+    end
+    if (first_after <= 0)
+      waited_fail($sformatf("fb_waited sweep %0d never met the offer in the cycle of an access (first miss at attempt %0d of %0d)",
+                            kind, first_after, attempts));
+    else
+      $display("BENCH NOTE fb_waited sweep %0d: attempt %0d met the offer, %0d core cycles after its AXI edge",
+               kind, first_after - 1, lead - first_after + 1);
+    if (kind == WAIT_READ && least_lag < 1.0e9)
+      $display("BENCH NOTE fb_waited sweep %0d: reads of 1 answered %0.2f core cycles after the offer at the least",
+               kind, least_lag);
+    wait_first_after[kind] = first_after;
+
+    // A read and a write presented at one AXI edge pass the same handshake
+    // and are performed in the same core cycle, so the first read that sees
+    // the offer and the first W1C that clears after it meet at one attempt.
+    if (wait_first_after[WAIT_READ] >= 0 && wait_first_after[WAIT_W1C] >= 0 &&
+        wait_first_after[WAIT_READ] != wait_first_after[WAIT_W1C])
+      waited_fail($sformatf("a read first saw fb_waited at attempt %0d, a W1C first cleared it at attempt %0d",
+                            wait_first_after[WAIT_READ], wait_first_after[WAIT_W1C]));
+  endtask
+
+  // ==========================================================================
   // Random traffic
   // ==========================================================================
 
@@ -1775,7 +1933,7 @@
 
     if (!$value$plusargs("test=%s", test_name))
       fatal("no +test=NAME given");
-    base = {"build/rre12/src/tb/vectors/", test_name};
+    base = {"build/rre12_eco1/src/tb/vectors/", test_name};
     $readmemh({base, ".cmd.hex"}, cmd_mem);
     $readmemh({base, ".row.hex"}, row_mem);
     $readmemh({base, ".exp.hex"}, expect_mem);
@@ -1886,7 +2044,8 @@
             else
               feedback_record(label, -1, as_frame(d), -1);
           end else begin
-            feedback_at({b, c}, int'(a), int'(option), as_frame(d), (field == 16'hFFFF) ? -1 : int'(field));
+            feedback_at({b, c}, int'(a), int'(option[3:0]), as_frame(d), (field == 16'hFFFF) ? -1 : int'(field),
+                        int'(option[7:4]));
           end
         end
 
@@ -1985,6 +2144,14 @@
           saturation_sweep(int'(option), int'(a), int'(b), int'(c), int'($signed(field)), d);
         end
 
+        OP_FBOFFER: begin
+          feedback_offer({b, c}, int'(a), $sformatf("command %0d", pc - 1));
+        end
+
+        OP_WSWEEP: begin
+          waited_sweep(int'(option), int'(a), int'(field));
+        end
+
         OP_NOTE: begin
           $display("BENCH NOTE step %0d at cycle %0d, %0d outputs in segment", a, cyc, out_count);
         end
