// ----------------------------------------------------------------------------
// history_reader.sv : tap index, window check, capture and tap rotation
// ----------------------------------------------------------------------------

module history_reader #(
  parameter int CHANNELS = 12
) (
  input  logic                  clk,
  input  logic                  clk_pipe,
  input  logic                  rst_n,
  input  logic [CHANNELS-1:0]   chan_enable,
  input  logic                  valid_s0,
  input  logic [3:0]            chan_s0,
  input  logic [8:0]            frame_s0,
  input  logic                  frame_start_s0,
  input  logic                  last_s0,
  input  logic [43:0]           slot_delay,
  input  logic [31:0]           slot_phase,
  input  logic [15:0]           slot_gain,
  input  logic [CHANNELS*9-1:0] write_lead,
  output logic                  rd_en,
  output logic [31:0]           rd_addr,
  input  logic [63:0]           rd_data,
  output logic [CHANNELS-1:0]   range_set,
  output logic [CHANNELS-1:0]   underrun_set,
  output logic                  valid_s2,
  output logic [3:0]            chan_s2,
  output logic                  last_s2,
  output logic                  contrib_s2,
  output logic [11:0]           mu_s2,
  output logic [31:0]           p0_s2,
  output logic [15:0]           gain_s2,
  output logic [31:0]           tap_i_s3,
  output logic [31:0]           tap_q_s3,
  output logic                  front_busy
);

  localparam int          INDEX       = $clog2(CHANNELS);
  localparam logic [20:0] DELAY_LIMIT = 21'd241664;

  // --------------------------------------------------------------------------
  // Delay to taps
  // --------------------------------------------------------------------------

  // DQ = rhe(d0, 24), m = ceil(DQ / 4096) and mu = 4096 m - DQ, all taken straight from the d0 bits so that m
  // is one increment: m = d0[43:36] + (d0[35:24] != 0 | round bit).
  logic        round_up;
  logic [20:0] rounded;
  logic        in_range;
  logic        tap_step;
  logic [8:0]  offset;
  logic [11:0] fraction;
  logic [9:0]  oldest;

  assign round_up = slot_delay[23] & ((|slot_delay[22:0]) | slot_delay[24]);
  assign rounded  = {slot_delay[43], slot_delay[43:24]} + 21'(round_up);
  assign in_range = ~rounded[20] & (rounded <= DELAY_LIMIT);
  assign tap_step = (|slot_delay[35:24]) | round_up;
  assign offset   = {slot_delay[43], slot_delay[43:36]} + 9'(tap_step);
  assign fraction = ~slot_delay[35:24] + {11'd0, ~round_up};

  // first tap n = k - m - 1
  assign oldest = {1'b0, frame_s0[8:0]} + ~{offset[8], offset};

  // --------------------------------------------------------------------------
  // Bank rotation
  // --------------------------------------------------------------------------

  // Tap n lies in bank n mod 4 at row (n div 4) mod 16, so bank j holds the tap whose row is one further on when
  // j is below the first tap's bank.
  logic [3:0] row_carry;

  assign rd_en     = valid_s0;
  assign row_carry = (4'd1 << oldest[1:0]) - 4'd1;

  for (genvar j = 0; j < 4; j++) begin : g_address
    logic [3:0] row;

    assign row               = oldest[5:2] + 4'(row_carry[j]);
    assign rd_addr[8*j +: 8] = {chan_s0, row};
  end

  // --------------------------------------------------------------------------
  // Window distance
  // --------------------------------------------------------------------------

  // span = n - w_c for the first tap, from the writer's lead w_c - r_c with r_c = k in the slot.
  logic [8:0]  lead;
  logic [10:0] span;
  logic        primed;
  logic        early;

  assign lead = write_lead[9*chan_s0 +: 9];
  assign span = 11'd0 - {{2{lead[8]}}, lead} - {{2{offset[8]}}, offset} - 11'd1;

  // A tap can lie before sample 0 only while k < 256. The sticky bit keeps that test off after the frame count wraps.
  assign early = ~primed & ~frame_s0[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (valid_s0 & frame_s0[8]) begin
      primed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame enable mask
  // --------------------------------------------------------------------------

  // The mask is taken from the cycle in which the frame start was decided, the same cycle whose mask the start
  // test used.
  logic [CHANNELS-1:0] enable_seen;
  logic [CHANNELS-1:0] frame_mask;
  logic [CHANNELS-1:0] slot_mask;

  assign slot_mask = frame_start_s0 ? enable_seen : frame_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= '0;
      frame_mask  <= '0;
    end else begin
      enable_seen <= chan_enable;
      frame_mask  <= slot_mask;
    end
  end

  // --------------------------------------------------------------------------
  // S1 registers
  // --------------------------------------------------------------------------

  logic        valid_s1;
  logic [3:0]  chan_s1;
  logic        last_s1;
  logic        contrib_s1;
  logic        in_range_s1;
  logic [11:0] mu_s1;
  logic [31:0] p0_s1;
  logic [15:0] gain_s1;
  logic [9:0]  oldest_s1;
  logic [10:0] span_s1;
  logic        early_s1;
  logic [CHANNELS-1:0] range_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1   <= 1'b0;
      chan_s1    <= 4'd0;
      last_s1    <= 1'b0;
      contrib_s1 <= 1'b0;
      range_s1   <= '0;
    end else begin
      valid_s1   <= valid_s0;
      chan_s1    <= chan_s0;
      last_s1    <= last_s0;
      contrib_s1 <= valid_s0 & slot_mask[chan_s0[INDEX-1:0]] & in_range;
      for (int c = 0; c < CHANNELS; c++) begin
        range_s1[c] <= valid_s0 & ~in_range & (chan_s0 == 4'(c));
      end
    end
  end

  // The fraction and phase registers are cloned in the layout, and copies without a reset could power up apart
  // from their original until the first clock. A reset makes every copy equal from reset on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_s1 <= '0;
      p0_s1 <= '0;
    end else begin
      mu_s1 <= fraction;
      p0_s1 <= slot_phase;
    end
  end

  always_ff @(posedge clk) begin
    in_range_s1 <= in_range;
    gain_s1     <= slot_gain;
    oldest_s1   <= oldest;
    span_s1     <= span;
    early_s1    <= early;
  end

  assign range_set = range_s1;

  // --------------------------------------------------------------------------
  // Window check
  // --------------------------------------------------------------------------

  // A tap before sample 0 reads as zero without a flag. A tap at or after w_c, or older than the 64 samples kept,
  // reads as zero and flags an underrun. A channel out of range reads no taps.
  logic [3:0] prior;
  logic [3:0] stale;
  logic [3:0] zero;
  logic [CHANNELS-1:0] underrun_s2;

  for (genvar i = 0; i < 4; i++) begin : g_window
    logic [10:0] tap_span;
    logic [9:0]  tap_index;

    assign tap_span  = span_s1 + 11'(i);
    assign tap_index = oldest_s1 + 10'(i);
    assign prior[i]  = early_s1 & ($signed(tap_index) < 10'sd0);
    assign stale[i]  = ~prior[i] & (~tap_span[10] | ($signed(tap_span) < -11'sd64));
    assign zero[i]   = prior[i] | stale[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_s2 <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        underrun_s2[c] <= valid_s1 & in_range_s1 & (|stale) & (chan_s1 == 4'(c));
      end
    end
  end

  assign underrun_set = underrun_s2;

  // --------------------------------------------------------------------------
  // S2 registers
  // --------------------------------------------------------------------------

  logic [15:0] sample_s2 [4];
  logic [1:0]  rotate_s2;
  logic [3:0]  zero_s2;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      valid_s2   <= 1'b0;
      chan_s2    <= 4'd0;
      last_s2    <= 1'b0;
      contrib_s2 <= 1'b0;
    end else begin
      valid_s2   <= valid_s1;
      chan_s2    <= chan_s1;
      last_s2    <= last_s1;
      contrib_s2 <= contrib_s1;
    end
  end

  // The read data goes straight into the capture flops, with no logic in front of them.
  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      mu_s2 <= '0;
      p0_s2 <= '0;
    end else begin
      mu_s2 <= mu_s1;
      p0_s2 <= p0_s1;
    end
  end

  always_ff @(posedge clk_pipe) begin
    gain_s2   <= gain_s1;
    rotate_s2 <= oldest_s1[1:0];
    zero_s2   <= zero;
    for (int j = 0; j < 4; j++) begin
      sample_s2[j] <= rd_data[16*j +: 16];
    end
  end

  assign front_busy = valid_s1 | valid_s2;

  // --------------------------------------------------------------------------
  // Tap rotation and masking
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_tap
    logic [15:0] sample;

    assign sample             = zero_s2[i] ? 16'd0 : sample_s2[2'(rotate_s2 + 2'(i))];
    assign tap_i_s3[8*i +: 8] = sample[15:8];
    assign tap_q_s3[8*i +: 8] = sample[7:0];
  end

endmodule
