// ----------------------------------------------------------------------------
// rre_tb.sv : self-checking top-level testbench of rre
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rre_tb;

  // ==========================================================================
  // Fixed figures
  // ==========================================================================

  localparam int CHANNELS     = 8;
  localparam int SCAN_CHAINS  = 10;
  localparam int PIPE_LATENCY = 8;
  localparam int FIRST_SLOT   = CHANNELS + PIPE_LATENCY - 1;
  localparam int FB_LEAD      = (FIRST_SLOT + 4 + CHANNELS - 1) / CHANNELS;

  localparam int CMD_DEPTH     = 8192;
  localparam int ROW_DEPTH     = 4096;
  localparam int EXPECT_DEPTH  = 16384;
  localparam int OUT_DEPTH     = 16384;
  localparam int READY_HISTORY = 1 << 20;
  localparam int FB_DEPTH      = 256;
  localparam int FORK_DEPTH    = 16;
  localparam int AXI_TIMEOUT   = 4000;
  localparam int RESET_CYCLES  = 8;
  localparam int ERROR_PRINTS  = 40;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // Drivers act just after the falling edge and monitors sample just after
  // them, so that both see the values the next rising edge will capture.
  localparam real DRIVE_SKEW  = 0.1;
  localparam real SAMPLE_SKEW = 0.2;

  // Script opcodes
  localparam logic [7:0] OP_END     = 8'h00;
  localparam logic [7:0] OP_HEADER  = 8'h01;
  localparam logic [7:0] OP_SEGMENT = 8'h02;
  localparam logic [7:0] OP_WRITE   = 8'h03;
  localparam logic [7:0] OP_READ    = 8'h04;
  localparam logic [7:0] OP_READL   = 8'h05;
  localparam logic [7:0] OP_READE   = 8'h06;
  localparam logic [7:0] OP_WREAD   = 8'h07;
  localparam logic [7:0] OP_LIMIT   = 8'h08;
  localparam logic [7:0] OP_MASK    = 8'h09;
  localparam logic [7:0] OP_WAITOUT = 8'h0A;
  localparam logic [7:0] OP_CYCLES  = 8'h0B;
  localparam logic [7:0] OP_COUNT   = 8'h0C;
  localparam logic [7:0] OP_FB      = 8'h0D;
  localparam logic [7:0] OP_FBHOLD  = 8'h0E;
  localparam logic [7:0] OP_BAD     = 8'h0F;
  localparam logic [7:0] OP_FORK    = 8'h10;
  localparam logic [7:0] OP_STAGE   = 8'h11;
  localparam logic [7:0] OP_CRESET  = 8'h12;
  localparam logic [7:0] OP_ARESET  = 8'h13;
  localparam logic [7:0] OP_BRESET  = 8'h14;
  localparam logic [7:0] OP_SWEEP   = 8'h15;
  localparam logic [7:0] OP_RANDOM  = 8'h16;
  localparam logic [7:0] OP_TPFIG   = 8'h17;
  localparam logic [7:0] OP_LATFIG  = 8'h18;
  localparam logic [7:0] OP_NOTE    = 8'h19;
  localparam logic [7:0] OP_STOP    = 8'h1A;
  localparam logic [7:0] OP_CLEAR   = 8'h1B;
  localparam logic [7:0] OP_CSWEEP  = 8'h1C;
  localparam logic [7:0] OP_FBGAP   = 8'h1D;
  localparam logic [7:0] OP_TRESET  = 8'h1E;

  localparam int FORK_SWITCH = 1;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                   clk            = 1'b0;
  logic                   rst_n          = 1'b0;
  logic                   smp_valid      = 1'b0;
  logic [15:0]            smp_data       = '0;
  logic [3:0]             smp_chan       = '0;
  wire                    smp_ready;
  logic                   fb_valid       = 1'b0;
  logic [63:0]            fb_data        = '0;
  wire                    fb_ready;
  wire                    out_valid;
  wire  [31:0]            out_data;
  logic                   axi_clk        = 1'b0;
  logic                   axi_rst_n      = 1'b0;
  logic [11:0]            s_axi_awaddr   = '0;
  logic                   s_axi_awvalid  = 1'b0;
  wire                    s_axi_awready;
  logic [31:0]            s_axi_wdata    = '0;
  logic [3:0]             s_axi_wstrb    = '0;
  logic                   s_axi_wvalid   = 1'b0;
  wire                    s_axi_wready;
  wire  [1:0]             s_axi_bresp;
  wire                    s_axi_bvalid;
  logic                   s_axi_bready   = 1'b0;
  logic [11:0]            s_axi_araddr   = '0;
  logic                   s_axi_arvalid  = 1'b0;
  wire                    s_axi_arready;
  wire  [31:0]            s_axi_rdata;
  wire  [1:0]             s_axi_rresp;
  wire                    s_axi_rvalid;
  logic                   s_axi_rready   = 1'b0;
  logic                   scan_en        = 1'b0;
  logic                   scan_mode      = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in        = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  rre dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_chan      (smp_chan),
    .smp_ready     (smp_ready),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .fb_ready      (fb_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name     = "";
  int unsigned errors        = 0;
  longint      cyc           = 0;
  longint      axi_cyc       = 0;
  longint      cycle_budget  = 200000;
  real         clk_period_ns = 7.299;
  real         axi_period_ns = 14.598;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("BENCH ERROR %0.3f ns, cycle %0d: %s", $realtime, cyc, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fatal(input string text);
    fail(text);
    finish_run();
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime axi_sample_time  = 0.0;
  realtime axi_posedge_time = 0.0;

  always @(posedge axi_clk) axi_posedge_time = $realtime;

  task automatic core_step();
    @(negedge clk);
    #(DRIVE_SKEW);
  endtask

  task automatic axi_step();
    @(negedge axi_clk);
    #(DRIVE_SKEW);
  endtask

  // True when the monitor has already sampled for the coming rising edge
  function automatic bit axi_flags_taken();
    return axi_clk == 1'b0 && axi_sample_time >= axi_posedge_time;
  endfunction

  // The AXI clock runs 0.29% slow of twice the core period so that the phase
  // between the clocks drifts through every value during a run.
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    axi_period_ns = 2.0 * clk_period_ns * 1.0029;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // A low phase of the AXI clock is lengthened by axi_stretch when that is
  // set, which places the next rising edge at a chosen core phase.
  real axi_stretch = 0.0;

  initial begin : axi_clock
    #3.137;
    forever begin
      #(axi_period_ns / 2.0);
      axi_clk = ~axi_clk;
      if (!axi_clk && axi_stretch > 0.0) begin
        #(axi_stretch);
        axi_stretch = 0.0;
      end
    end
  end

  // Core rising edges, by label
  realtime core_rise_time   = 0.0;
  longint  core_rise_label  = 0;
  real     core_period_seen = 0.0;

  always @(posedge clk) begin : core_edges
    if (core_rise_time > 0.0)
      core_period_seen = $realtime - core_rise_time;
    core_rise_time  = $realtime;
    core_rise_label = cyc;
  end

  // Called anywhere, returns at an AXI rising edge. The edge after it falls
  // midway between core rising edges 'label' and 'label' + 1.
  task automatic align_axi(input longint label);
    realtime natural;
    realtime target;
    @(posedge axi_clk);
    natural = $realtime + axi_period_ns;
    target  = core_rise_time + (real'(label - core_rise_label) + 0.5) * core_period_seen;
    if (target < natural)
      fatal($sformatf("AXI edge for core cycle %0d already passed", label));
    axi_stretch = target - natural;
  endtask

  initial begin : watchdog
    #1;
    forever begin
      @(posedge clk);
      if (cyc > cycle_budget)
        fatal($sformatf("watchdog: run exceeded %0d core cycles", cycle_budget));
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [159:0]            cmd_mem    [CMD_DEPTH];
  logic [16*CHANNELS-1:0]  row_mem    [ROW_DEPTH];
  logic [71:0]             expect_mem [EXPECT_DEPTH];

  // ==========================================================================
  // Segment and output state
  // ==========================================================================

  // A segment runs from one core reset to the next. Outputs are numbered
  // from 0 in each segment and compared with its slice of the expectations.
  int unsigned seg_expect_base       = 0;
  int unsigned seg_expect_count      = 0;
  int unsigned seg_row_base          = 0;
  bit          seg_checked           = 1'b0;
  int unsigned next_seg_expect_base  = 0;
  int unsigned next_seg_expect_count = 0;
  int unsigned next_seg_row_base     = 0;
  bit          next_seg_checked      = 1'b0;

  int unsigned out_count      = 0;
  longint      out_label      [OUT_DEPTH];
  logic [31:0] out_value      [OUT_DEPTH];
  logic [31:0] last_out_data  = '0;
  bit          out_seen       = 1'b0;
  int unsigned out_mismatches = 0;
  int unsigned outputs_checked = 0;

  int          fork_kind      [FORK_DEPTH];
  bit          fork_switched  [FORK_DEPTH];

  // Feedback words accepted, waiting for their frame to be identified
  longint      fb_label       [FB_DEPTH];
  int          fb_frame_want  [FB_DEPTH];
  int          fb_affected    [FB_DEPTH];
  int          fb_busy_end    [FB_DEPTH];
  bit          fb_resolved    [FB_DEPTH];
  bit          fb_latency_done[FB_DEPTH];
  bit          fb_busy_done   [FB_DEPTH];
  bit          fb_gap         [FB_DEPTH];
  int unsigned fb_entries     = 0;
  longint      worst_latency  = -1;
  int unsigned latency_count  = 0;

  bit          fb_ready_seen  [READY_HISTORY];

  // Handshake flags, computed at the falling edge for the next rising edge
  bit          smp_handshake  = 1'b0;
  bit          fb_handshake   = 1'b0;
  longint      fb_hs_label    = 0;
  int unsigned fb_hs_count    = 0;
  int unsigned core_reset_count = 0;

  function automatic logic [31:0] expected_a(input int unsigned index);
    return expect_mem[seg_expect_base + index][63:32];
  endfunction

  function automatic string iq(input logic [31:0] value);
    return $sformatf("I=%0d Q=%0d", $signed(value[31:16]), $signed(value[15:0]));
  endfunction

  task automatic check_output(input int unsigned index, input logic [31:0] value);
    logic [71:0] entry;
    int          fork_id;
    logic [31:0] want_a;
    logic [31:0] want_b;
    bit          good;
    if (index >= seg_expect_count) begin
      fail($sformatf("output %0d of segment is beyond the %0d frames the stream allows", index, seg_expect_count));
      return;
    end
    entry   = expect_mem[seg_expect_base + index];
    fork_id = int'(entry[71:64]);
    want_a  = entry[63:32];
    want_b  = entry[31:0];
    good    = 1'b1;
    if (fork_id == 0) begin
      good = (value === want_a);
    end else if (fork_kind[fork_id] == FORK_SWITCH) begin
      if (value === want_b && value !== want_a)
        fork_switched[fork_id] = 1'b1;
      else if (value === want_a && value !== want_b && fork_switched[fork_id])
        good = 1'b0;
      else if (value !== want_a && value !== want_b)
        good = 1'b0;
    end else begin
      good = 1'b0;
    end
    outputs_checked++;
    if (!good) begin
      out_mismatches++;
      if (fork_id == 0)
        fail($sformatf("frame %0d out_data: expected %s (%h), got %s (%h)", index, iq(want_a), want_a, iq(value), value));
      else
        fail($sformatf("frame %0d out_data: expected %s before the change or %s after it (fork %0d, switched %0d), got %s",
                       index, iq(want_a), iq(want_b), fork_id, fork_switched[fork_id], iq(value)));
    end
  endtask

  // Frame j's channel 0 is in S1 at label out_label[j] - FIRST_SLOT and its
  // last channel at out_label[j] - PIPE_LATENCY.
  task automatic resolve_feedback(input int unsigned frame, input longint label);
    longint first;
    longint last;
    first = label - FIRST_SLOT;
    last  = label - PIPE_LATENCY;
    for (int i = 0; i < fb_entries; i++) begin
      if (!fb_resolved[i]) begin
        // A word taken during a hold must fall between the S1 cycles of the
        // frame before the held one and those of the held frame itself.
        if (fb_label[i] >= first && fb_label[i] <= last) begin
          fb_resolved[i] = 1'b1;
          if (fb_gap[i])
            fail($sformatf("feedback word accepted at cycle %0d landed in frame %0d (slot %0d), vectors assume a hold before frame %0d",
                           fb_label[i], frame, fb_label[i] - first, fb_frame_want[i]));
          else if (fb_frame_want[i] >= 0 && frame != fb_frame_want[i])
            fail($sformatf("feedback word accepted at cycle %0d landed in frame %0d (slot %0d), vectors assume frame %0d",
                           fb_label[i], frame, fb_label[i] - first, fb_frame_want[i]));
        end else if (fb_label[i] < first) begin
          fb_resolved[i] = 1'b1;
          if (fb_gap[i] && frame != fb_frame_want[i])
            fail($sformatf("feedback word accepted at cycle %0d during a hold before frame %0d, vectors assume a hold before frame %0d",
                           fb_label[i], frame, fb_frame_want[i]));
          else if (!fb_gap[i] && fb_frame_want[i] >= 0)
            fail($sformatf("feedback word accepted at cycle %0d fell between frames (before frame %0d), vectors assume frame %0d",
                           fb_label[i], frame, fb_frame_want[i]));
        end
      end
      if (fb_resolved[i] && !fb_latency_done[i] && fb_affected[i] >= 0 && frame == fb_affected[i]) begin
        fb_latency_done[i] = 1'b1;
        latency_count++;
        if (label - fb_label[i] > worst_latency)
          worst_latency = label - fb_label[i];
      end
      // fb_ready must stay low from the cycle after acceptance to the cycle
      // before channel N - 1 loads in frame F + L + (N - 1) R.
      if (fb_resolved[i] && !fb_busy_done[i] && fb_busy_end[i] >= 0 && frame == fb_busy_end[i]) begin
        fb_busy_done[i] = 1'b1;
        for (longint c = fb_label[i] + 1; c <= last - 1; c++) begin
          if (fb_ready_seen[c % READY_HISTORY]) begin
            fail($sformatf("fb_ready high at cycle %0d, during the epoch of the word accepted at cycle %0d (busy to frame %0d)",
                           c, fb_label[i], fb_busy_end[i]));
            break;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Core port monitor
  // ==========================================================================

  // Every event is sampled at the falling edge and labelled with the number
  // of the rising edge that will capture it.
  always @(negedge clk) begin : core_monitor
    #(SAMPLE_SKEW);
    cyc = cyc + 1;

    if (!rst_n) begin
      if (smp_ready !== 1'b0 || fb_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("core in reset but smp_ready=%b fb_ready=%b out_valid=%b", smp_ready, fb_ready, out_valid));
      seg_expect_base  = next_seg_expect_base;
      seg_expect_count = next_seg_expect_count;
      seg_row_base     = next_seg_row_base;
      seg_checked      = next_seg_checked;
      out_count        = 0;
      out_seen         = 1'b0;
      fb_entries       = 0;
      smp_handshake    = 1'b0;
      fb_handshake     = 1'b0;
      fb_ready_seen[cyc % READY_HISTORY] = 1'b0;
    end else begin
      if ($isunknown({smp_ready, fb_ready, out_valid}))
        fail("unknown level on smp_ready, fb_ready or out_valid");
      smp_handshake = smp_valid && smp_ready;
      fb_handshake  = fb_valid && fb_ready;
      fb_ready_seen[cyc % READY_HISTORY] = fb_ready;
      if (fb_handshake) begin
        fb_hs_label = cyc;
        fb_hs_count++;
      end
      if (out_valid) begin
        if (out_count > 0 && out_count <= OUT_DEPTH && cyc - out_label[out_count-1] < CHANNELS)
          fail($sformatf("out_valid pulses %0d cycles apart", cyc - out_label[out_count-1]));
        if (out_count < OUT_DEPTH) begin
          out_label[out_count] = cyc;
          out_value[out_count] = out_data;
        end
        if (seg_checked)
          check_output(out_count, out_data);
        resolve_feedback(out_count, cyc);
        out_count++;
        last_out_data = out_data;
        out_seen      = 1'b1;
      end else if (out_seen && out_data !== last_out_data) begin
        fail($sformatf("out_data changed from %h to %h without out_valid", last_out_data, out_data));
        last_out_data = out_data;
      end
    end
  end

  always @(negedge rst_n) core_reset_count++;

  realtime core_release_time = -1.0e9;

  always @(posedge rst_n) core_release_time = $realtime;

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Channels are streamed round-robin, row by row, as fast as smp_ready
  // allows and up to the row limit. The driver starts again at row 0 of the
  // segment whenever the core is in reset, holding the first sample valid.
  int unsigned         stream_row      = 0;
  int unsigned         stream_channel  = 0;
  int unsigned         stream_limit    = 0;
  logic [CHANNELS-1:0] stream_mask     = '1;
  int unsigned         bad_pending     = 0;
  logic [3:0]          bad_channel     = 4'd12;
  logic [15:0]         bad_data        = '0;
  bit                  sending_bad     = 1'b0;
  bit                  stream_random   = 1'b0;
  int unsigned         stream_pause    = 0;
  int unsigned         samples_sent    = 0;

  function automatic int first_channel(input int unsigned from);
    for (int c = from; c < CHANNELS; c++)
      if (stream_mask[c])
        return c;
    return -1;
  endfunction

  task automatic present_next();
    int c;
    logic [16*CHANNELS-1:0] row;
    if (bad_pending > 0) begin
      smp_valid   = 1'b1;
      smp_chan    = bad_channel;
      smp_data    = bad_data;
      sending_bad  = 1'b1;
      return;
    end
    sending_bad = 1'b0;
    if (stream_mask == '0 || stream_pause > 0) begin
      smp_valid = 1'b0;
      return;
    end
    c = first_channel(stream_channel);
    if (c < 0) begin
      stream_row++;
      c = first_channel(0);
    end
    stream_channel = c;
    if (stream_row >= stream_limit) begin
      smp_valid = 1'b0;
      return;
    end
    row = row_mem[(seg_row_base + stream_row) % ROW_DEPTH];
    smp_valid = 1'b1;
    smp_chan  = 4'(c);
    smp_data  = stream_random ? 16'($urandom) : row[16*c +: 16];
  endtask

  always @(negedge clk) begin : stream_driver
    #(DRIVE_SKEW);
    if (!rst_n) begin
      stream_row     = 0;
      stream_channel = 0;
      bad_pending    = 0;
      stream_pause   = 0;
      present_next();
    end else begin
      if (smp_handshake) begin
        samples_sent++;
        if (sending_bad)
          bad_pending--;
        else
          stream_channel++;
      end
      if (stream_pause > 0)
        stream_pause--;
      if (!smp_valid || smp_handshake) begin
        if (stream_random && stream_pause == 0 && $urandom_range(0, 31) == 0)
          stream_pause = $urandom_range(1, 60);
        present_next();
      end
    end
  end

  // ==========================================================================
  // AXI port monitor
  // ==========================================================================

  bit          aw_handshake = 1'b0;
  bit          w_handshake  = 1'b0;
  bit          b_handshake  = 1'b0;
  bit          ar_handshake = 1'b0;
  bit          r_handshake  = 1'b0;
  logic [1:0]  b_resp_seen  = '0;
  logic [1:0]  r_resp_seen  = '0;
  logic [31:0] r_data_seen  = '0;
  bit          b_waiting    = 1'b0;
  bit          r_waiting    = 1'b0;
  logic [1:0]  b_resp_held  = '0;
  logic [1:0]  r_resp_held  = '0;
  logic [31:0] r_data_held  = '0;
  int          aw_accepted  = 0;
  int          w_accepted   = 0;
  int          ar_accepted  = 0;
  int          b_taken      = 0;
  int          r_taken      = 0;
  int unsigned core_reset_axi_cycles = 0;
  int unsigned axi_reset_count = 0;

  always @(negedge axi_rst_n) axi_reset_count++;

  always @(negedge axi_clk) begin : axi_monitor
    #(SAMPLE_SKEW);
    axi_cyc = axi_cyc + 1;
    axi_sample_time = $realtime;

    if (!rst_n)
      core_reset_axi_cycles++;
    else
      core_reset_axi_cycles = 0;

    if (!axi_rst_n) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI port not idle during the AXI reset");
      aw_handshake = 1'b0;
      w_handshake  = 1'b0;
      b_handshake  = 1'b0;
      ar_handshake = 1'b0;
      r_handshake  = 1'b0;
      b_waiting    = 1'b0;
      r_waiting    = 1'b0;
      aw_accepted  = 0;
      w_accepted   = 0;
      ar_accepted  = 0;
      b_taken      = 0;
      r_taken      = 0;
    end else begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("unknown level on an AXI ready or valid");

      // Valid and response held until taken
      if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_resp_held))
        fail("BVALID dropped or BRESP changed before BREADY");
      if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_resp_held || s_axi_rdata !== r_data_held))
        fail("RVALID dropped or RDATA/RRESP changed before RREADY");

      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake  = s_axi_wvalid && s_axi_wready;
      b_handshake  = s_axi_bvalid && s_axi_bready;
      ar_handshake = s_axi_arvalid && s_axi_arready;
      r_handshake  = s_axi_rvalid && s_axi_rready;
      b_resp_seen  = s_axi_bresp;
      r_resp_seen  = s_axi_rresp;
      r_data_seen  = s_axi_rdata;

      b_waiting   = s_axi_bvalid && !s_axi_bready;
      r_waiting   = s_axi_rvalid && !s_axi_rready;
      b_resp_held = s_axi_bresp;
      r_resp_held = s_axi_rresp;
      r_data_held = s_axi_rdata;

      if (core_reset_axi_cycles > 3 && (aw_handshake || ar_handshake))
        fail("AXI side accepted AW or AR while the core was in reset");

      // The core leaves reset two core edges after the pin rises, and the AXI
      // side sees that through two flops of its own.
      if ((aw_handshake || ar_handshake) &&
          $realtime - SAMPLE_SKEW + axi_period_ns / 2.0 + axi_stretch < core_release_time + 2.0 * axi_period_ns)
        fail($sformatf("AXI side accepted AW or AR %0.3f ns after the core reset pin rose",
                       $realtime - SAMPLE_SKEW + axi_period_ns / 2.0 + axi_stretch - core_release_time));

      // One transaction at a time: nothing is accepted while a response is owed
      if ((aw_handshake || ar_handshake) && (b_taken < aw_accepted || r_taken < ar_accepted))
        fail("AXI side accepted AW or AR while a response was still owed");

      if (aw_handshake) aw_accepted++;
      if (w_handshake)  w_accepted++;
      if (ar_handshake) ar_accepted++;
      if (s_axi_bvalid && (b_taken >= aw_accepted || b_taken >= w_accepted) && !(aw_handshake && w_handshake))
        fail("BVALID without an accepted write");
      if (s_axi_rvalid && r_taken >= ar_accepted && !ar_handshake)
        fail("RVALID without an accepted read");
      if (b_handshake) b_taken++;
      if (r_handshake) r_taken++;
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Order 0 presents AW and W together, 1 sends AW two cycles ahead of W and
  // 2 sends W ahead of AW. BREADY and RREADY rise ready_delay cycles after
  // the valid. An immediate access is presented at once, not at
  // the next rising edge, so that it can meet the first cycle after a reset.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int ready_delay, input bit immediate,
                           output logic [1:0] resp, output bit aborted);
    int unsigned resets;
    bit          aw_done;
    bit          w_done;
    bit          stale;
    bit          aw_ready_now;
    bit          w_ready_now;
    bit          aw_hs;
    bit          w_hs;
    int          waited;
    int          valid_cycles;
    resets  = axi_reset_count;
    aborted = 1'b0;
    valid_cycles = 0;
    resp    = 2'bxx;
    aw_done = 1'b0;
    w_done  = 1'b0;
    waited  = 0;
    stale   = 1'b0;
    if (immediate) begin
      // Presented in the low phase, the handshake flags of the coming edge
      // were taken before the valids rose, so use the ready levels now.
      stale         = axi_flags_taken();
      aw_ready_now  = s_axi_awready;
      w_ready_now   = s_axi_wready;
      s_axi_awaddr  = addr;
      s_axi_wdata   = data;
      s_axi_wstrb   = strb;
      s_axi_awvalid = (order != 2);
      s_axi_wvalid  = (order != 1);
      s_axi_bready  = (ready_delay == 0);
    end else begin
      axi_step();
      s_axi_awaddr  = addr;
      s_axi_wdata   = data;
      s_axi_wstrb   = strb;
      s_axi_awvalid = (order != 2);
      s_axi_wvalid  = (order != 1);
      s_axi_bready  = (ready_delay == 0);
    end
    forever begin
      axi_step();
      if (axi_reset_count != resets || !axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        aborted = 1'b1;
        return;
      end
      aw_hs = stale ? (aw_ready_now && order != 2) : aw_handshake;
      w_hs  = stale ? (w_ready_now && order != 1) : w_handshake;
      stale = 1'b0;
      waited++;
      if (aw_hs && !aw_done) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_hs && !w_done) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (order == 1 && !w_done && waited == 2)
        s_axi_wvalid = 1'b1;
      if (order == 2 && !aw_done && waited == 2)
        s_axi_awvalid = 1'b1;
      if (b_handshake) begin
        resp = b_resp_seen;
        s_axi_bready = 1'b0;
        if (!(aw_done && w_done))
          fail($sformatf("write response to %h before AW and W were both accepted", addr));
        return;
      end
      if (s_axi_bvalid === 1'b1)
        valid_cycles++;
      if (aw_done && w_done && valid_cycles > ready_delay)
        s_axi_bready = 1'b1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not answered in %0d AXI cycles", addr, AXI_TIMEOUT));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, input int ready_delay, input bit immediate,
                          output logic [31:0] data, output logic [1:0] resp, output bit aborted);
    int unsigned resets;
    bit          ar_done;
    bit          stale;
    bit          ar_ready_now;
    bit          ar_hs;
    int          waited;
    int          valid_cycles;
    resets  = axi_reset_count;
    aborted = 1'b0;
    valid_cycles = 0;
    data    = 'x;
    resp    = 2'bxx;
    ar_done = 1'b0;
    waited  = 0;
    stale   = 1'b0;
    if (immediate) begin
      stale         = axi_flags_taken();
      ar_ready_now  = s_axi_arready;
      s_axi_araddr  = addr;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = (ready_delay == 0);
    end else begin
      axi_step();
      s_axi_araddr  = addr;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = (ready_delay == 0);
    end
    forever begin
      axi_step();
      if (axi_reset_count != resets || !axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        aborted = 1'b1;
        return;
      end
      ar_hs = stale ? ar_ready_now : ar_handshake;
      stale = 1'b0;
      waited++;
      if (ar_hs && !ar_done) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (r_handshake) begin
        data = r_data_seen;
        resp = r_resp_seen;
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_rvalid === 1'b1)
        valid_cycles++;
      if (ar_done && valid_cycles > ready_delay)
        s_axi_rready = 1'b1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not answered in %0d AXI cycles", addr, AXI_TIMEOUT));
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic write_checked(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int order, input int ready_delay, input bit immediate, input logic [1:0] want);
    logic [1:0] resp;
    bit         aborted;
    axi_write(addr, data, strb, order, ready_delay, immediate, resp, aborted);
    if (aborted)
      fail($sformatf("write of %h to %h was cut", data, addr));
    else if (resp !== want)
      fail($sformatf("write of %h to %h: BRESP %b, expected %b", data, addr, resp, want));
  endtask

  task automatic read_checked(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                              input int ready_delay, input bit immediate, input logic [1:0] want_resp,
                              input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    axi_read(addr, ready_delay, immediate, data, resp, aborted);
    if (aborted)
      fail($sformatf("%s: read of %h was cut", what, addr));
    else if (resp !== want_resp)
      fail($sformatf("%s: read of %h: RRESP %b, expected %b (data %h)", what, addr, resp, want_resp, data));
    else if (((data ^ want) & mask) !== 32'h0)
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, addr, data, want, mask));
  endtask

  // ==========================================================================
  // Feedback driver
  // ==========================================================================

  // Presents one word, holds it until accepted and returns the label of the
  // accepting edge.
  task automatic feedback_send(input logic [63:0] word, input int timeout, output longint label, output bit taken);
    int unsigned count;
    int          waited;
    core_step();
    count  = fb_hs_count;
    waited = 0;
    taken  = 1'b0;
    label  = -1;
    fb_data  = word;
    fb_valid = 1'b1;
    forever begin
      core_step();
      if (fb_hs_count != count) begin
        fb_valid = 1'b0;
        label = fb_hs_label;
        taken = 1'b1;
        return;
      end
      waited++;
      if (waited > timeout) begin
        fb_valid = 1'b0;
        return;
      end
    end
  endtask

  task automatic feedback_record(input longint label, input int frame, input int affected, input int busy_end);
    if (fb_entries >= FB_DEPTH)
      fatal("too many feedback words in one segment");
    fb_label[fb_entries]        = label;
    fb_frame_want[fb_entries]   = frame;
    fb_affected[fb_entries]     = affected;
    fb_busy_end[fb_entries]     = busy_end;
    fb_resolved[fb_entries]     = 1'b0;
    fb_latency_done[fb_entries] = 1'b0;
    fb_busy_done[fb_entries]    = 1'b0;
    fb_gap[fb_entries]          = 1'b0;
    fb_entries++;
  endtask

  function automatic int as_frame(input logic [31:0] value);
    return (value == NONE) ? -1 : int'(value);
  endfunction

  task automatic wait_output(input int frame, input longint timeout);
    longint start;
    start = cyc;
    while (out_count <= frame) begin
      core_step();
      if (cyc - start > timeout)
        fatal($sformatf("no output for frame %0d within %0d cycles (outputs seen %0d)", frame, timeout, out_count));
    end
  endtask

  // Handshake in slot 'slot' of frame 'frame'. Once frame - FB_LEAD has
  // left, the frame's first S1 cycle is known from the steady frame rhythm.
  task automatic feedback_at(input logic [63:0] word, input int frame, input int slot,
                             input int affected, input int busy_end);
    longint target;
    longint label;
    bit     taken;
    if (frame < FB_LEAD)
      fatal($sformatf("feedback frame below %0d cannot be placed", FB_LEAD));
    wait_output(frame - FB_LEAD, 64 * CHANNELS + 4000);
    target = out_label[frame-FB_LEAD] - FIRST_SLOT + FB_LEAD * CHANNELS + slot;
    if (cyc >= target - 2)
      fatal($sformatf("scenario late: feedback slot at cycle %0d of frame %0d already passed", target, frame));
    do
      core_step();
    while (cyc < target - 2);
    feedback_send(word, 8 * CHANNELS * 64, label, taken);
    if (!taken)
      fail($sformatf("feedback word for frame %0d never accepted", frame));
    else begin
      if (label != target)
        $display("BENCH NOTE feedback word for frame %0d accepted at cycle %0d, presented for cycle %0d", frame, label, target);
      feedback_record(label, frame, affected, busy_end);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic random_phase(input real period);
    #($urandom_range(1, 999) * period / 1000.0);
  endtask

  logic [63:0] staged_word  = '0;
  logic [31:0] staged_value = '0;

  // Variant bits: 0 holds a read through the reset, 1 reads in the first AXI
  // cycle after it, 2 cuts a read at its acceptance, 3 cuts a write at its
  // acceptance, 4 holds the staged feedback word through the reset.
  task automatic core_reset(input int variant, input int length, input logic [11:0] addr,
                            input logic [31:0] want, input logic [11:0] cut_addr);
    fork
      begin : cut_transfer
        logic [31:0] data;
        logic [1:0]  resp;
        bit          aborted;
        if (variant[2]) begin
          axi_read(cut_addr, 0, 1'b0, data, resp, aborted);
          if (aborted || resp !== SLVERR || data !== 32'h0)
            fail($sformatf("read of %h cut by the core reset: RRESP %b data %h, expected SLVERR and 0", cut_addr, resp, data));
        end else if (variant[3]) begin
          axi_write(cut_addr, staged_value, 4'hF, 0, 0, 1'b0, resp, aborted);
          if (aborted || resp !== SLVERR)
            fail($sformatf("write to %h cut by the core reset: BRESP %b, expected SLVERR", cut_addr, resp));
        end
      end
      begin : reset_pulse
        if (variant[2] || variant[3]) begin
          // Assert the reset half a nanosecond after the accepting edge
          do begin
            @(negedge axi_clk);
            #(SAMPLE_SKEW + 0.05);
          end while (!(variant[2] ? ar_handshake : aw_handshake));
          @(posedge axi_clk);
          #0.5;
        end else begin
          random_phase(clk_period_ns);
        end
        rst_n = 1'b0;
        fork
          begin : held_feedback
            int unsigned count;
            longint      waited;
            core_step();
            fb_valid = 1'b0;
            if (variant[4]) begin
              count = fb_hs_count;
              fb_data  = staged_word;
              fb_valid = 1'b1;
              waited = 0;
              while (fb_hs_count == count && waited < 64 * CHANNELS + 4 * length) begin
                core_step();
                waited++;
              end
              fb_valid = 1'b0;
              if (fb_hs_count == count)
                fail("feedback word held through the core reset never accepted");
              else
                feedback_record(fb_hs_label, -1, -1, -1);
            end
          end
          begin
            if (variant[0]) begin
              repeat (4) axi_step();
              read_checked(addr, want, '1, 0, 1'b0, OKAY, "read held through the core reset");
            end
          end
          begin
            #(real'(length) * axi_period_ns);
            rst_n = 1'b1;
            if (variant[1])
              read_checked(addr, want, '1, 0, 1'b1, OKAY, "read in the first cycle after the core reset");
          end
        join
      end
    join
  endtask

  // Variant bits: 0 cuts a read of cut_addr, 2 cuts a write of the staged
  // value to cut_addr, 1 reads addr in the first AXI cycle after the reset.
  task automatic axi_reset(input int variant, input int length, input logic [11:0] cut_addr,
                           input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    if (variant[0] || variant[2]) begin
      fork
        begin
          if (variant[0])
            axi_read(cut_addr, 0, 1'b0, data, resp, aborted);
          else
            axi_write(cut_addr, staged_value, 4'hF, 0, 0, 1'b0, resp, aborted);
        end
        begin
          do begin
            @(negedge axi_clk);
            #(SAMPLE_SKEW + 0.05);
          end while (!(variant[0] ? ar_handshake : aw_handshake));
          @(posedge axi_clk);
          repeat ($urandom_range(0, 2)) axi_step();
          random_phase(axi_period_ns);
          axi_rst_n = 1'b0;
        end
      join
    end else begin
      random_phase(axi_period_ns);
      axi_rst_n = 1'b0;
    end
    #(real'(length) * axi_period_ns);
    axi_rst_n = 1'b1;
    if (variant[1])
      read_checked(addr, want, '1, 0, 1'b1, OKAY, "read in the first cycle after the AXI reset");
  endtask

  // Variant bit 2 holds scan_mode high through the reset, so the pins drive
  // both domains' resets directly, and lowers it once both are released.
  task automatic both_reset(input int variant, input int length, input logic [11:0] addr, input logic [31:0] want);
    random_phase(axi_period_ns);
    if (variant[2])
      scan_mode = 1'b1;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    fork
      begin
        core_step();
        fb_valid = 1'b0;
      end
      begin
        #(real'(length) * axi_period_ns);
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
      end
    join
    if (variant[1])
      read_checked(addr, want, '1, 0, 1'b1, OKAY, "read in the first cycle after both resets");
    if (variant[2]) begin
      repeat (4) axi_step();
      scan_mode = 1'b0;
    end
  endtask

  // An AXI reset of minimum length starts in each AXI cycle of one transfer
  // in turn. The access presented in the first cycle after the reset must be
  // answered by its own acknowledge, and a cut write must have landed whole
  // or not at all.
  task automatic axi_reset_sweep(input int kind, input logic [11:0] addr_a, input logic [11:0] addr_b, input int span);
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] cut_value;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    bit          completed;
    longint      start;
    int          duration;
    int          landed;

    value_a = 32'hA5A5_0000;
    value_b = 32'h5A5A_0000;
    write_checked(addr_a, value_a, 4'hF, 0, 0, 1'b0, OKAY);
    write_checked(addr_b, value_b, 4'hF, 0, 0, 1'b0, OKAY);

    start = axi_cyc;
    if (kind == 0)
      write_checked(addr_a, value_a, 4'hF, 0, 0, 1'b0, OKAY);
    else
      read_checked(addr_a, value_a, '1, 0, 1'b0, OKAY, "sweep reference read");
    duration = int'(axi_cyc - start);
    if (span == 0)
      span = duration + 6;
    landed = 0;

    for (int offset = 0; offset <= span; offset++) begin
      cut_value = 32'hC000_0000 | (offset << 8) | kind;
      completed = 1'b0;
      fork
        begin
          if (kind == 0)
            axi_write(addr_a, cut_value, 4'hF, 0, 0, 1'b0, resp, aborted);
          else
            axi_read(addr_a, 0, 1'b0, data, resp, aborted);
          if (!aborted) begin
            completed = 1'b1;
            if (resp !== OKAY)
              fail($sformatf("sweep offset %0d: transfer completed before the reset with response %b", offset, resp));
            if (kind == 1 && data !== value_a)
              fail($sformatf("sweep offset %0d: read completed before the reset with %h, expected %h", offset, data, value_a));
          end
        end
        begin
          axi_step();
          repeat (offset) axi_step();
          random_phase(axi_period_ns);
          axi_rst_n = 1'b0;
        end
      join
      #(8.0 * axi_period_ns);
      axi_rst_n = 1'b1;

      if (kind == 0) begin
        value_b = ~value_b + offset;
        write_checked(addr_b, value_b, 4'hF, 0, 0, 1'b1, OKAY);
        read_checked(addr_b, value_b, '1, 0, 1'b0, OKAY, $sformatf("write sweep offset %0d, write after the reset", offset));
        axi_read(addr_a, 0, 1'b0, data, resp, aborted);
        if (completed && data !== cut_value)
          fail($sformatf("write sweep offset %0d: completed write of %h not in memory (%h)", offset, cut_value, data));
        else if (data !== cut_value && data !== value_a)
          fail($sformatf("write sweep offset %0d: cut write left %h, expected old %h or new %h", offset, data, value_a, cut_value));
        if (data === cut_value)
          landed++;
        value_a = data;
      end else begin
        read_checked(addr_b, value_b, '1, 0, 1'b1, OKAY, $sformatf("read sweep offset %0d, read after the reset", offset));
      end
    end
    if (kind == 0)
      $display("BENCH NOTE AXI reset sweep of a write: offsets 0 to %0d over a %0d-cycle transfer, %0d cut writes landed",
               span, duration, landed);
    else
      $display("BENCH NOTE AXI reset sweep of a read: offsets 0 to %0d over a %0d-cycle transfer", span, duration);
  endtask

  // A core reset of minimum length starts in each AXI cycle of one transfer
  // to cut_addr in turn, and in the three cycles before it is presented. The
  // transfer completes with OKAY, or with SLVERR and
  // read data 0 when the reset cut it, and a cut write leaves the old or the
  // new value. The eight words one address bit away are written beforehand
  // and must keep their values. An access is presented in the first AXI
  // cycle after the reset, or the cut transfer itself when it was still
  // waiting for acceptance.
  task automatic core_reset_sweep(input int kind, input logic [11:0] cut_addr, input logic [11:0] spare_addr,
                                  input logic [31:0] base, input int span);
    logic [11:0] neighbour [8];
    logic [31:0] kept      [8];
    logic [31:0] value_a;
    logic [31:0] cut_value;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  cut_resp;
    bit          aborted;
    bit          done;
    bit          waited_through;
    longint      start;
    int          duration;
    int          refused;
    int          completed;
    int          carried;
    int          landed;

    for (int b = 0; b < 8; b++) begin
      neighbour[b] = 12'h400 | 12'({cut_addr[9:2] ^ 8'(1 << b), 2'b00});
      kept[b]      = base ^ (32'h0101_0101 * (b + 1));
      write_checked(neighbour[b], kept[b], 4'hF, 0, 0, 1'b0, OKAY);
    end
    value_a = base;
    write_checked(cut_addr, value_a, 4'hF, 0, 0, 1'b0, OKAY);

    start = axi_cyc;
    if (kind == 0)
      write_checked(cut_addr, value_a, 4'hF, 0, 0, 1'b0, OKAY);
    else
      read_checked(cut_addr, value_a, '1, 0, 1'b0, OKAY, "core reset sweep reference read");
    duration = int'(axi_cyc - start);
    if (span == 0)
      span = duration + 4;
    refused   = 0;
    completed = 0;
    carried   = 0;
    landed    = 0;

    for (int offset = -3; offset <= span; offset++) begin
      cut_value      = base ^ 32'h8000_0000 ^ ((offset + 3) << 12) ^ kind;
      done           = 1'b0;
      waited_through = 1'b0;
      fork
        begin : transfer
          repeat (3) axi_step();
          if (kind == 0)
            axi_write(cut_addr, cut_value, 4'hF, 0, 0, 1'b0, resp, aborted);
          else
            axi_read(cut_addr, 0, 1'b0, data, resp, aborted);
          done = 1'b1;
        end
        begin : pulse
          axi_step();
          repeat (offset + 3) axi_step();
          random_phase(axi_period_ns);
          rst_n = 1'b0;
          #(8.0 * axi_period_ns);
          rst_n = 1'b1;
          if (done) begin
            if (offset % 2 == 0)
              read_checked(neighbour[(offset + 3) % 8], kept[(offset + 3) % 8], '1, 0, 1'b1, OKAY,
                           $sformatf("core reset sweep offset %0d, read after the reset", offset));
            else
              write_checked(spare_addr, cut_value ^ 32'hFFFF, 4'hF, 0, 0, 1'b1, OKAY);
          end else begin
            waited_through = 1'b1;
          end
        end
      join

      if (aborted) begin
        fail($sformatf("core reset sweep offset %0d: transfer aborted", offset));
      end else if (waited_through) begin
        carried++;
        if (resp !== OKAY)
          fail($sformatf("core reset sweep offset %0d: transfer held through the reset answered %b", offset, resp));
      end else if (resp === SLVERR) begin
        refused++;
      end else if (resp === OKAY) begin
        completed++;
      end else begin
        fail($sformatf("core reset sweep offset %0d: response %b", offset, resp));
      end
      if (kind == 1 && resp === OKAY && data !== value_a)
        fail($sformatf("core reset sweep offset %0d: read answered OKAY with %h, expected %h", offset, data, value_a));
      if (kind == 1 && resp === SLVERR && data !== 32'h0)
        fail($sformatf("core reset sweep offset %0d: read answered SLVERR with data %h, expected 0", offset, data));

      cut_resp = resp;
      axi_read(cut_addr, 0, 1'b0, data, resp, aborted);
      if (kind == 0) begin
        if (aborted || resp !== OKAY)
          fail($sformatf("core reset sweep offset %0d: read back answered %b", offset, resp));
        else if (cut_resp === OKAY && data !== cut_value)
          fail($sformatf("core reset sweep offset %0d: write answered OKAY but the word holds %h, expected %h",
                         offset, data, cut_value));
        else if (data !== cut_value && data !== value_a)
          fail($sformatf("core reset sweep offset %0d: cut write left %h, expected old %h or new %h",
                         offset, data, value_a, cut_value));
        if (data === cut_value)
          landed++;
        value_a = data;
      end else if (aborted || resp !== OKAY || data !== value_a) begin
        fail($sformatf("core reset sweep offset %0d: read cut word gave %h (%b), expected %h", offset, data, resp, value_a));
      end
      for (int b = 0; b < 8; b++)
        read_checked(neighbour[b], kept[b], '1, 0, 1'b0, OKAY,
                     $sformatf("core reset sweep offset %0d, word one address bit (%0d) from the cut word", offset, b));
    end
    $display("BENCH NOTE core reset sweep of a %s: offsets -3 to %0d over a %0d-cycle transfer, %0d SLVERR, %0d OKAY, %0d held through, %0d cut writes landed",
             kind == 0 ? "write" : "read", span, duration, refused, completed, carried, landed);
    if (refused == 0 || completed + carried == 0)
      fail("core reset sweep never met both a cut and a whole transfer");
  endtask

  // A reset of minimum length asserted in core cycle S1(frame) + offset,
  // where S1(frame) is the first S1 cycle of that frame, and a write of
  // 'value' to addr presented in cycle S1(frame) + write_at. Variant bit 0
  // resets the AXI domain, else the core. The staged value is the word's
  // old value, and the staged word holds the address and value of another
  // word, read in the first AXI cycle after the reset. The cut write must
  // leave the old or the new value, and its word is then written with the
  // new value again so that the vectors know it.
  int unsigned timed_resets = 0;
  int unsigned timed_landed = 0;

  task automatic timed_reset(input int variant, input int frame, input int offset, input int write_at,
                             input logic [11:0] addr, input logic [31:0] value);
    longint      origin;
    logic [31:0] old_value;
    logic [11:0] check_addr;
    logic [31:0] check_value;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    bit          aborted;
    bit          read_aborted;
    bit          done;
    string       what;

    old_value   = staged_value;
    check_addr  = staged_word[43:32];
    check_value = staged_word[31:0];
    what        = $sformatf("%s reset at offset %0d of frame %0d", variant[0] ? "AXI" : "core", offset, frame);
    if (frame < FB_LEAD + 1)
      fatal($sformatf("%s: frame too early to be placed", what));
    wait_output(frame - FB_LEAD - 1, 64 * CHANNELS + 4000);
    origin = out_label[frame-FB_LEAD-1] - FIRST_SLOT + (FB_LEAD + 1) * CHANNELS;
    if (cyc >= origin + ((offset < write_at) ? offset : write_at) - 4)
      fatal($sformatf("scenario late: %s already passed", what));
    done    = 1'b0;
    aborted = 1'b0;
    resp    = 2'bxx;

    fork
      begin : cut_write
        while (cyc + 1 < origin + write_at)
          core_step();
        axi_write(addr, value, 4'hF, 0, 0, 1'b0, resp, aborted);
        done = 1'b1;
      end
      begin : pulse
        while (cyc + 2 < origin + offset)
          core_step();
        @(posedge clk);
        random_phase(clk_period_ns);
        if (variant[0])
          axi_rst_n = 1'b0;
        else
          rst_n = 1'b0;
        #(real'(RESET_CYCLES) * axi_period_ns);
        if (variant[0])
          axi_rst_n = 1'b1;
        else
          rst_n = 1'b1;
        if (variant[0] || done)
          read_checked(check_addr, check_value, '1, 0, 1'b1, OKAY, {what, ", read in the first cycle after it"});
      end
    join
    timed_resets++;

    if (variant[0]) begin
      if (!aborted && resp !== OKAY)
        fail($sformatf("%s: write to %h answered %b", what, addr, resp));
    end else if (aborted || (resp !== OKAY && resp !== SLVERR)) begin
      fail($sformatf("%s: write to %h answered %b (cut %0d)", what, addr, resp, aborted));
    end
    axi_read(addr, 0, 1'b0, data, read_resp, read_aborted);
    if (read_aborted || read_resp !== OKAY)
      fail($sformatf("%s: read back of %h answered %b", what, addr, read_resp));
    else if (!aborted && resp === OKAY && data !== value)
      fail($sformatf("%s: write answered OKAY but %h holds %h, expected %h", what, addr, data, value));
    else if (data !== value && data !== old_value)
      fail($sformatf("%s: cut write left %h at %h, expected old %h or new %h", what, data, addr, old_value, value));
    if (data === value)
      timed_landed++;
    write_checked(addr, value, 4'hF, 0, 0, 1'b0, OKAY);
  endtask

  // ==========================================================================
  // Enable and flag sweeps
  // ==========================================================================

  // Waits until out_valid has stayed low for 'quiet' cycles.
  task automatic wait_quiet(input int quiet, input int timeout);
    int unsigned seen;
    int          still;
    int          waited;
    seen   = out_count;
    still  = 0;
    waited = 0;
    while (still < quiet) begin
      core_step();
      waited++;
      if (out_count != seen) begin
        seen  = out_count;
        still = 0;
      end else begin
        still++;
      end
      if (waited > timeout)
        fatal($sformatf("outputs still leaving %0d cycles after enable was cleared", timeout));
    end
  endtask

  // The core performs an AXI write a fixed number of core cycles after the
  // AXI edge that accepts it, so moving that edge by one core cycle per
  // attempt clears enable in each slot of a frame in turn. The frames that
  // leave after the clear may then grow by one only once per frame of
  // attempts, every frame started must leave exactly once, and rendering
  // continues bit-exact once enable is set again.
  task automatic enable_stop_sweep(input int attempts, input int lead);
    int          after [64];
    int unsigned reference;
    longint      label;
    int          steps;
    for (int i = 0; i < attempts; i++) begin
      wait_output(int'(out_count) + 1, 64 * CHANNELS + 4000);
      reference = out_count - 1;
      label     = out_label[reference];
      align_axi(label + lead + i);
      write_checked(12'h000, 32'h0, 4'hF, 0, 0, 1'b0, OKAY);
      wait_quiet(4 * CHANNELS, 64 * CHANNELS);
      after[i] = int'(out_count) - 1 - int'(reference);
      read_checked(12'h020, out_count, '1, 0, 1'b0, OKAY,
                   $sformatf("enable sweep attempt %0d, FRAME_COUNT against the frames that left", i));
      read_checked(12'h004, 32'h0, 32'h1, 0, 1'b0, OKAY, $sformatf("enable sweep attempt %0d, STATUS.running", i));
      if (out_count != reference + 1 + after[i])
        fail($sformatf("enable sweep attempt %0d: output left while rendering was disabled", i));
      write_checked(12'h000, 32'h1, 4'hF, 0, 0, 1'b0, OKAY);
    end
    steps = 0;
    for (int i = 1; i < attempts; i++) begin
      if (after[i] != after[i-1] && after[i] != after[i-1] + 1)
        fail($sformatf("enable sweep: %0d frames left after a clear at offset %0d, %0d after one a cycle earlier",
                       after[i], i, after[i-1]));
      if (after[i] != after[i-1]) begin
        steps++;
        $display("BENCH NOTE enable sweep: a clear at offset %0d lets one more frame leave (%0d)", i, after[i]);
      end
      if (i >= CHANNELS && after[i] != after[i-CHANNELS] + 1)
        fail($sformatf("enable sweep: clears %0d cycles apart let %0d and %0d frames leave",
                       CHANNELS, after[i-CHANNELS], after[i]));
    end
    if (steps == 0)
      fail("enable sweep never crossed a frame boundary");
    $display("BENCH NOTE enable sweep: %0d clears at consecutive core cycles, %0d to %0d frames left after each",
             attempts, after[0], after[attempts-1]);
  endtask

  // Clears a W1C register with all ones at each core cycle of a frame in
  // turn while frames run, then reads it a frame or more later. Bits whose
  // event recurs every frame must read set, and the others clear.
  task automatic flag_clear_sweep(input logic [11:0] addr, input int attempts, input int lead,
                                  input logic [31:0] want, input logic [31:0] mask);
    longint label;
    for (int i = 0; i < attempts; i++) begin
      wait_output(int'(out_count) + 1, 64 * CHANNELS + 4000);
      label = out_label[out_count - 1];
      align_axi(label + lead + i);
      write_checked(addr, 32'hFFFF_FFFF, 4'hF, 0, 0, 1'b0, OKAY);
      wait_output(int'(out_count) + 1, 64 * CHANNELS + 4000);
      read_checked(addr, want, mask, 0, 1'b0, OKAY, $sformatf("flag clear sweep of %h, attempt %0d", addr, i));
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  function automatic logic [11:0] random_scratch();
    logic [4:0] owner;
    logic       word;
    owner = 5'($urandom_range(0, 31));
    word  = 1'($urandom_range(0, 1));
    return 12'h400 | {owner, 2'b11, word, 2'b00};
  endfunction

  // With core traffic the run state becomes unknown to the vectors, so the
  // segment stops being checked until the next core reset.
  task automatic random_traffic(input int cycles, input bit core_traffic);
    longint stop;
    stop = cyc + cycles;
    if (core_traffic) begin
      seg_checked   = 1'b0;
      stream_random = 1'b1;
      stream_limit  = 32'hFFFF_FFFF;
    end
    fork
      begin : random_axi
        logic [31:0] data;
        logic [1:0]  resp;
        bit          aborted;
        logic [11:0] addr;
        int          pick;
        while (cyc < stop) begin
          pick = $urandom_range(0, 9);
          if (pick < 4) begin
            addr = 12'($urandom_range(0, 1023) << 2);
            axi_read(addr, $urandom_range(0, 3), 1'b0, data, resp, aborted);
            if (!aborted && resp !== OKAY)
              fail($sformatf("random read of %h answered %b", addr, resp));
          end else begin
            if (pick < 7 || !core_traffic)
              addr = random_scratch();
            else
              addr = 12'($urandom_range(0, 13) << 2);
            data = $urandom;
            if (core_traffic && addr == 12'h000)
              data = 32'($urandom_range(0, 3)) | 32'h1;
            axi_write(addr, data, 4'($urandom_range(1, 15)), $urandom_range(0, 2), $urandom_range(0, 3), 1'b0, resp, aborted);
            if (!aborted && resp !== OKAY)
              fail($sformatf("random write to %h answered %b", addr, resp));
          end
        end
      end
      begin : random_feedback
        longint label;
        bit     taken;
        if (core_traffic) begin
          while (cyc < stop) begin
            repeat ($urandom_range(20, 400)) core_step();
            if (cyc < stop)
              feedback_send({$urandom, $urandom}, int'(stop - cyc), label, taken);
          end
        end
      end
    join
    stream_random = 1'b0;
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  initial begin : script
    int unsigned pc;
    logic [159:0] command;
    logic [7:0]   opcode;
    logic [7:0]   option;
    logic [15:0]  field;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [31:0]  data;
    logic [1:0]   resp;
    bit           aborted;
    longint       label;
    bit           taken;
    string        base;

    for (int i = 0; i < CMD_DEPTH; i++)
      cmd_mem[i] = '0;
    for (int i = 0; i < FORK_DEPTH; i++) begin
      fork_kind[i]     = 0;
      fork_switched[i] = 1'b0;
    end
    for (int i = 0; i < READY_HISTORY; i++)
      fb_ready_seen[i] = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test=NAME given");
    base = {"tb/vectors/", test_name};
    $readmemh({base, ".cmd.hex"}, cmd_mem);
    $readmemh({base, ".row.hex"}, row_mem);
    $readmemh({base, ".exp.hex"}, expect_mem);
    if (cmd_mem[0][135:128] !== OP_HEADER)
      fatal($sformatf("%s.cmd.hex missing or without a header command", base));
    $display("BENCH NOTE test %s, core clock %0.3f ns, AXI clock %0.3f ns", test_name, clk_period_ns, axi_period_ns);

    // Power-up reset of both domains
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (12) axi_step();
    random_phase(axi_period_ns);
    axi_rst_n = 1'b1;
    repeat (3) core_step();
    random_phase(clk_period_ns);
    rst_n = 1'b1;
    repeat (8) axi_step();

    pc = 0;
    forever begin
      if (pc >= CMD_DEPTH)
        fatal("script ran past its end");
      command = cmd_mem[pc];
      pc++;
      opcode = command[135:128];
      option  = command[143:136];
      field   = command[159:144];
      a      = command[127:96];
      b      = command[95:64];
      c      = command[63:32];
      d      = command[31:0];

      case (opcode)
        OP_HEADER: begin
          cycle_budget = a;
        end

        OP_SEGMENT: begin
          next_seg_expect_base  = a;
          next_seg_expect_count = b;
          next_seg_row_base     = c;
          next_seg_checked      = d[0];
          if (d[1]) begin
            if (out_count != 0)
              fatal("segment applied after outputs appeared");
            seg_expect_base  = a;
            seg_expect_count = b;
            seg_row_base     = c;
            seg_checked      = d[0];
          end
        end

        OP_WRITE: begin
          write_checked(a[11:0], b, c[3:0], int'(option), int'(field), 1'b0, d[1:0]);
        end

        OP_READ: begin
          read_checked(a[11:0], b, c, int'(option), 1'b0, d[1:0], $sformatf("command %0d", pc - 1));
        end

        OP_READL: begin
          read_checked(a[11:0], b, c, 0, 1'b0, OKAY, $sformatf("command %0d (live)", pc - 1));
          if (out_count > d)
            fail($sformatf("command %0d: live read finished after frame %0d had left, outside its window", pc - 1, d));
        end

        OP_READE: begin
          axi_read(a[11:0], 0, 1'b0, data, resp, aborted);
          if (aborted || resp !== OKAY || (data !== b && data !== c))
            fail($sformatf("read of %h gave %h (%b), expected %h or %h", a[11:0], data, resp, b, c));
        end

        OP_WREAD: begin
          fork
            write_checked(a[11:0], b, 4'hF, 0, int'(option), 1'b0, OKAY);
            read_checked(d[11:0], c, '1, 0, 1'b0, OKAY, "read presented with a write");
          join
        end

        OP_LIMIT: begin
          stream_limit = a;
        end

        OP_MASK: begin
          stream_mask = a[CHANNELS-1:0];
        end

        OP_WAITOUT: begin
          wait_output(int'(a), (b != 0) ? longint'(b) : longint'((int'(a) - int'(out_count) + 2) * CHANNELS * 4 + 4000));
        end

        OP_CYCLES: begin
          repeat (a) core_step();
        end

        OP_COUNT: begin
          if (out_count != a)
            fail($sformatf("%0d outputs in the segment, expected %0d (frames held)", out_count, a));
        end

        OP_FB: begin
          if (a == NONE) begin
            feedback_send({b, c}, 64 * CHANNELS, label, taken);
            if (!taken)
              fail("feedback word never accepted");
            else
              feedback_record(label, -1, as_frame(d), -1);
          end else begin
            feedback_at({b, c}, int'(a), int'(option), as_frame(d), (field == 16'hFFFF) ? -1 : int'(field));
          end
        end

        OP_FBGAP: begin
          // Presented during a frame hold with the engine idle; the epoch
          // starts at the held frame.
          feedback_send({b, c}, 64 * CHANNELS, label, taken);
          if (!taken)
            fail("feedback word presented during a frame hold never accepted");
          else begin
            feedback_record(label, int'(a), as_frame(d), (field == 16'hFFFF) ? -1 : int'(field));
            fb_gap[fb_entries-1] = 1'b1;
          end
        end

        OP_FBHOLD: begin
          // Offered while the engine is busy; vectors give the frame in
          // which it must be accepted.
          if (fb_ready !== 1'b0)
            fail("fb_ready high while the engine is busy with an epoch");
          feedback_send({b, c}, 64 * CHANNELS * 8, label, taken);
          if (!taken)
            fail("feedback word held during a busy epoch never accepted");
          else
            feedback_record(label, int'(a), as_frame(d), (field == 16'hFFFF) ? -1 : int'(field));
        end

        OP_BAD: begin
          bad_channel = a[3:0];
          bad_data    = c[15:0];
          bad_pending = bad_pending + b;
        end

        OP_FORK: begin
          fork_kind[option]     = int'(a);
          fork_switched[option] = 1'b0;
        end

        OP_STAGE: begin
          staged_word  = {b, c};
          staged_value = d;
        end

        OP_CRESET: begin
          core_reset(int'(option), int'(a), b[11:0], c, d[11:0]);
        end

        OP_ARESET: begin
          axi_reset(int'(option), int'(a), d[11:0], b[11:0], c);
        end

        OP_BRESET: begin
          both_reset(int'(option), int'(a), b[11:0], c);
        end

        OP_SWEEP: begin
          axi_reset_sweep(int'(option), a[11:0], b[11:0], int'(c));
        end

        OP_RANDOM: begin
          random_traffic(int'(a), option[0]);
        end

        OP_TPFIG: begin
          if (b >= out_count || a >= b)
            fail($sformatf("throughput window %0d to %0d not seen (%0d outputs)", a, b, out_count));
          else
            $display("FIGURE channel_samples_per_cycle %0.4f",
                     real'(CHANNELS) * real'(b - a) / real'(out_label[b] - out_label[a]));
        end

        OP_LATFIG: begin
          if (latency_count == 0)
            fail("no feedback latency measured");
          else
            $display("FIGURE feedback_latency_cycles %0d", worst_latency);
        end

        OP_STOP: begin
          enable_stop_sweep(int'(a), int'(b));
        end

        OP_CLEAR: begin
          flag_clear_sweep(a[11:0], int'(b), int'(option), c, d);
        end

        OP_CSWEEP: begin
          core_reset_sweep(int'(option), a[11:0], b[11:0], c, int'(d));
        end

        OP_TRESET: begin
          timed_reset(int'(option), int'(a), int'(b), int'($signed(field)), c[11:0], d);
        end

        OP_NOTE: begin
          $display("BENCH NOTE step %0d at cycle %0d, %0d outputs in segment", a, cyc, out_count);
        end

        OP_END: begin
          repeat (4 * CHANNELS) core_step();
          for (int i = 0; i < fb_entries; i++) begin
            if (!fb_resolved[i] && fb_frame_want[i] >= 0)
              fail($sformatf("feedback word accepted at cycle %0d never matched to a frame", fb_label[i]));
            if (fb_affected[i] >= 0 && !fb_latency_done[i])
              fail($sformatf("frame %0d affected by the word accepted at cycle %0d never left", fb_affected[i], fb_label[i]));
          end
          if (timed_resets > 0)
            $display("BENCH NOTE %0d timed resets, %0d of their cut writes landed", timed_resets, timed_landed);
          $display("BENCH NOTE %0d outputs checked, %0d mismatched, %0d samples sent, %0d cycles",
                   outputs_checked, out_mismatches, samples_sent, cyc);
          finish_run();
        end

        default: fatal($sformatf("unknown command %h at %0d", opcode, pc - 1));
      endcase
    end
  end

endmodule
