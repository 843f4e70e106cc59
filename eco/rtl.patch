diff -ruN a/rtl/channel_sum.sv b/rtl/channel_sum.sv
--- a/rtl/channel_sum.sv	2026-12-24 06:35:52.465671680 +0000
+++ b/rtl/channel_sum.sv	2026-12-24 06:36:08.043899970 +0000
@@ -13,6 +13,7 @@
   input  logic [29:1] rq_carry_s7,
   output logic        out_valid,
   output logic [31:0] out_data,
+  output logic        out_saturated,
   output logic        back_busy
 );
 
@@ -102,6 +103,12 @@
     end
   end
 
+  // The status follows the clamp, so a rounded sum of exactly 32,767 or -32,768 does not count.
+  logic saturated;
+
+  assign saturated = (rounded_i > 22'sd32767) || (rounded_i < -22'sd32768) ||
+                     (rounded_q > 22'sd32767) || (rounded_q < -22'sd32768);
+
   // --------------------------------------------------------------------------
   // Accumulators and output register
   // --------------------------------------------------------------------------
@@ -109,6 +116,7 @@
   logic        frame_done;
   logic        out_valid_s8;
   logic [31:0] out_data_s8;
+  logic        saturated_s8;
 
   assign frame_done = valid_s7 & last_s7;
 
@@ -119,8 +127,10 @@
       accumulator_q_s8 <= '0;
       out_valid_s8     <= 1'b0;
       out_data_s8      <= '0;
+      saturated_s8     <= 1'b0;
     end else begin
       out_valid_s8 <= frame_done;
+      saturated_s8 <= frame_done && saturated;
       if (valid_s7) begin
         accumulator_i_s8 <= last_s7 ? 30'sd0 : total_i;
         accumulator_q_s8 <= last_s7 ? 30'sd0 : total_q;
@@ -131,8 +141,9 @@
     end
   end
 
-  assign out_valid = out_valid_s8;
-  assign out_data  = out_data_s8;
-  assign back_busy = valid_s2 | valid_s3 | valid_s4 | valid_s5 | valid_s6 | valid_s7 | out_valid_s8;
+  assign out_valid     = out_valid_s8;
+  assign out_data      = out_data_s8;
+  assign out_saturated = saturated_s8;
+  assign back_busy     = valid_s2 | valid_s3 | valid_s4 | valid_s5 | valid_s6 | valid_s7 | out_valid_s8;
 
 endmodule
diff -ruN a/rtl/csr_block.sv b/rtl/csr_block.sv
--- a/rtl/csr_block.sv	2026-12-24 06:35:52.465789086 +0000
+++ b/rtl/csr_block.sv	2026-12-24 06:36:08.044423730 +0000
@@ -37,6 +37,7 @@
   input  logic                seq_error_set,
   input  logic                fb_dropped_set,
   input  logic                bad_channel_set,
+  input  logic                saturated_set,
   input  logic [3:0]          last_seq,
   input  logic [31:0]         frame_next,
   input  logic [CHANNELS-1:0] miss_set,
@@ -66,7 +67,7 @@
 
   localparam logic [7:0] LATENCY_MIN_VALUE = 8'(ENGINE_LATENCY);
   localparam logic [7:0] LATENCY_MAX_VALUE = 8'(LATENCY_MAX);
-  localparam logic [31:0] CONFIG_VALUE = {8'(FRAMES_PER_CHANNEL), 8'(ENGINE_LATENCY), 8'(CHANNELS), 8'd1};
+  localparam logic [31:0] CONFIG_VALUE = {8'(FRAMES_PER_CHANNEL), 8'(ENGINE_LATENCY), 8'(CHANNELS), 8'd2};
 
   localparam logic [3:0] OFFSET_CTRL         = 4'h0;
   localparam logic [3:0] OFFSET_STATUS       = 4'h1;
@@ -82,6 +83,7 @@
   localparam logic [3:0] OFFSET_UNDERRUN     = 4'hB;
   localparam logic [3:0] OFFSET_LOADED       = 4'hC;
   localparam logic [3:0] OFFSET_CONFIG       = 4'hD;
+  localparam logic [3:0] OFFSET_SAT_COUNT    = 4'hE;
 
   // ==========================================================================
   // Handshake
@@ -246,6 +248,7 @@
   logic write_miss_flags;
   logic write_range_flags;
   logic write_underrun;
+  logic write_sat_count;
 
   assign write_ctrl         = register_write && (offset == OFFSET_CTRL);
   assign write_status       = register_write && (offset == OFFSET_STATUS);
@@ -258,6 +261,7 @@
   assign write_miss_flags   = register_write && (offset == OFFSET_MISS_FLAGS);
   assign write_range_flags  = register_write && (offset == OFFSET_RANGE_FLAGS);
   assign write_underrun     = register_write && (offset == OFFSET_UNDERRUN);
+  assign write_sat_count    = register_write && (offset == OFFSET_SAT_COUNT) && (hold_wstrb[0] || hold_wstrb[1]);
 
   // Control registers
   always_ff @(posedge clk or negedge rst_n) begin
@@ -315,15 +319,16 @@
   logic                seq_error_flag;
   logic                fb_dropped_flag;
   logic                bad_channel_flag;
+  logic                saturated_flag;
   logic [CHANNELS-1:0] miss_flags;
   logic [CHANNELS-1:0] range_flags;
   logic [CHANNELS-1:0] underrun_flags;
-  logic [11:8]         status_clear;
+  logic [12:8]         status_clear;
   logic [CHANNELS-1:0] miss_clear;
   logic [CHANNELS-1:0] range_clear;
   logic [CHANNELS-1:0] underrun_clear;
 
-  assign status_clear   = write_status      ? hold_wdata[11:8] & write_mask[11:8] : 4'd0;
+  assign status_clear   = write_status      ? hold_wdata[12:8] & write_mask[12:8] : 5'd0;
   assign miss_clear     = write_miss_flags  ? flag_clear : '0;
   assign range_clear    = write_range_flags ? flag_clear : '0;
   assign underrun_clear = write_underrun    ? flag_clear : '0;
@@ -334,6 +339,7 @@
       seq_error_flag   <= 1'b0;
       fb_dropped_flag  <= 1'b0;
       bad_channel_flag <= 1'b0;
+      saturated_flag   <= 1'b0;
       miss_flags       <= '0;
       range_flags      <= '0;
       underrun_flags   <= '0;
@@ -342,6 +348,7 @@
       seq_error_flag   <= seq_error_set   || (seq_error_flag   && !status_clear[9]);
       fb_dropped_flag  <= fb_dropped_set  || (fb_dropped_flag  && !status_clear[10]);
       bad_channel_flag <= bad_channel_set || (bad_channel_flag && !status_clear[11]);
+      saturated_flag   <= saturated_set   || (saturated_flag   && !status_clear[12]);
       miss_flags       <= miss_set | (miss_flags & ~miss_clear);
       range_flags      <= range_set | clamp_set | (range_flags & ~range_clear);
       underrun_flags   <= underrun_set | (underrun_flags & ~underrun_clear);
@@ -349,6 +356,23 @@
   end
 
   // ==========================================================================
+  // Saturation count
+  // ==========================================================================
+
+  logic [15:0] sat_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_count <= 16'd0;
+    end else if (write_sat_count) begin
+      // A saturated sample in the cycle of the clearing write is the first of the new count.
+      sat_count <= {15'd0, saturated_set};
+    end else if (saturated_set && (sat_count != 16'hFFFF)) begin
+      sat_count <= sat_count + 16'd1;
+    end
+  end
+
+  // ==========================================================================
   // Register reads
   // ==========================================================================
 
@@ -357,7 +381,7 @@
     if (register_select) begin
       case (offset)
         OFFSET_CTRL:         register_value = {30'd0, swap_pending, ctrl_enable};
-        OFFSET_STATUS:       register_value = {12'd0, last_seq, 4'd0,
+        OFFSET_STATUS:       register_value = {12'd0, last_seq, 3'd0, saturated_flag,
                                                bad_channel_flag, fb_dropped_flag, seq_error_flag, stale_flag,
                                                4'd0, engine_busy, swap_pending, active_buffer, running};
         OFFSET_CHAN_ENABLE:  register_value = 32'(chan_enable);
@@ -372,6 +396,7 @@
         OFFSET_UNDERRUN:     register_value = 32'(underrun_flags);
         OFFSET_LOADED:       register_value = 32'(loaded);
         OFFSET_CONFIG:       register_value = CONFIG_VALUE;
+        OFFSET_SAT_COUNT:    register_value = {16'd0, sat_count};
         default:             register_value = 32'd0;
       endcase
     end
diff -ruN a/rtl/rre.sv b/rtl/rre.sv
--- a/rtl/rre.sv	2026-12-24 06:35:52.466353090 +0000
+++ b/rtl/rre.sv	2026-12-24 06:36:08.045245756 +0000
@@ -117,6 +117,7 @@
   logic valid_s0;
   logic front_busy;
   logic back_busy;
+  logic out_saturated;
   logic pipe_enable;
   logic clk_pipe;
 
@@ -332,17 +333,18 @@
   );
 
   channel_sum u_sum (
-    .clk_pipe    (clk_pipe),
-    .rst_n       (core_rst_n),
-    .valid_s2    (valid_s2),
-    .last_s2     (last_s2),
-    .ri_sum_s7   (ri_sum_s7),
-    .ri_carry_s7 (ri_carry_s7),
-    .rq_sum_s7   (rq_sum_s7),
-    .rq_carry_s7 (rq_carry_s7),
-    .out_valid   (out_valid),
-    .out_data    (out_data),
-    .back_busy   (back_busy)
+    .clk_pipe      (clk_pipe),
+    .rst_n         (core_rst_n),
+    .valid_s2      (valid_s2),
+    .last_s2       (last_s2),
+    .ri_sum_s7     (ri_sum_s7),
+    .ri_carry_s7   (ri_carry_s7),
+    .rq_sum_s7     (rq_sum_s7),
+    .rq_carry_s7   (rq_carry_s7),
+    .out_valid     (out_valid),
+    .out_data      (out_data),
+    .out_saturated (out_saturated),
+    .back_busy     (back_busy)
   );
 
   // ==========================================================================
@@ -486,6 +488,7 @@
     .seq_error_set   (seq_error_set),
     .fb_dropped_set  (fb_dropped_set),
     .bad_channel_set (bad_channel_set),
+    .saturated_set   (out_saturated),
     .last_seq        (last_seq),
     .frame_next      (frame_next),
     .miss_set        (miss_set),
