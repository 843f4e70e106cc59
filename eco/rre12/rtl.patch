--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -32,6 +32,7 @@
   input  logic                running,
   input  logic                active_buffer,
   input  logic                engine_busy,
+  input  logic                fb_valid,
   input  logic                swap_taken,
   input  logic                stale_set,
   input  logic                seq_error_set,
@@ -67,7 +68,7 @@
 
   localparam logic [7:0] LATENCY_MIN_VALUE = 8'(ENGINE_LATENCY);
   localparam logic [7:0] LATENCY_MAX_VALUE = 8'(LATENCY_MAX);
-  localparam logic [31:0] CONFIG_VALUE = {8'(FRAMES_PER_CHANNEL), 8'(ENGINE_LATENCY), 8'(CHANNELS), 8'd2};
+  localparam logic [31:0] CONFIG_VALUE = {8'(FRAMES_PER_CHANNEL), 8'(ENGINE_LATENCY), 8'(CHANNELS), 8'd3};
 
   localparam logic [3:0] OFFSET_CTRL         = 4'h0;
   localparam logic [3:0] OFFSET_STATUS       = 4'h1;
@@ -320,19 +321,25 @@
   logic                fb_dropped_flag;
   logic                bad_channel_flag;
   logic                saturated_flag;
+  logic                fb_waited_flag;
   logic [CHANNELS-1:0] miss_flags;
   logic [CHANNELS-1:0] range_flags;
   logic [CHANNELS-1:0] underrun_flags;
-  logic [12:8]         status_clear;
+  logic [13:8]         status_clear;
+  logic                fb_waited_set;
   logic [CHANNELS-1:0] miss_clear;
   logic [CHANNELS-1:0] range_clear;
   logic [CHANNELS-1:0] underrun_clear;
 
-  assign status_clear   = write_status      ? hold_wdata[12:8] & write_mask[12:8] : 5'd0;
+  assign status_clear   = write_status      ? hold_wdata[13:8] & write_mask[13:8] : 6'd0;
   assign miss_clear     = write_miss_flags  ? flag_clear : '0;
   assign range_clear    = write_range_flags ? flag_clear : '0;
   assign underrun_clear = write_underrun    ? flag_clear : '0;
 
+  // A feedback word offered while an epoch is in progress waits at the port. The first cycle after a core reset,
+  // when fb_ready is low but the engine is idle, does not count.
+  assign fb_waited_set  = fb_valid && engine_busy;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stale_flag       <= 1'b0;
@@ -340,6 +347,7 @@
       fb_dropped_flag  <= 1'b0;
       bad_channel_flag <= 1'b0;
       saturated_flag   <= 1'b0;
+      fb_waited_flag   <= 1'b0;
       miss_flags       <= '0;
       range_flags      <= '0;
       underrun_flags   <= '0;
@@ -349,6 +357,7 @@
       fb_dropped_flag  <= fb_dropped_set  || (fb_dropped_flag  && !status_clear[10]);
       bad_channel_flag <= bad_channel_set || (bad_channel_flag && !status_clear[11]);
       saturated_flag   <= saturated_set   || (saturated_flag   && !status_clear[12]);
+      fb_waited_flag   <= fb_waited_set   || (fb_waited_flag   && !status_clear[13]);
       miss_flags       <= miss_set | (miss_flags & ~miss_clear);
       range_flags      <= range_set | clamp_set | (range_flags & ~range_clear);
       underrun_flags   <= underrun_set | (underrun_flags & ~underrun_clear);
@@ -381,7 +390,7 @@
     if (register_select) begin
       case (offset)
         OFFSET_CTRL:         register_value = {30'd0, swap_pending, ctrl_enable};
-        OFFSET_STATUS:       register_value = {12'd0, last_seq, 3'd0, saturated_flag,
+        OFFSET_STATUS:       register_value = {12'd0, last_seq, 2'd0, fb_waited_flag, saturated_flag,
                                                bad_channel_flag, fb_dropped_flag, seq_error_flag, stale_flag,
                                                4'd0, engine_busy, swap_pending, active_buffer, running};
         OFFSET_CHAN_ENABLE:  register_value = 32'(chan_enable);
--- a/rtl/rre12.sv
+++ b/rtl/rre12.sv
@@ -483,6 +483,7 @@
     .running         (running),
     .active_buffer   (active_buffer),
     .engine_busy     (engine_busy),
+    .fb_valid        (fb_valid),
     .swap_taken      (swap_taken),
     .stale_set       (stale_set),
     .seq_error_set   (seq_error_set),
