// ----------------------------------------------------------------------------
// trajectory_stepper.sv : per-channel delay and phase state and step
// ----------------------------------------------------------------------------

module trajectory_stepper #(
  parameter int CHANNELS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                valid_s0,
  input  logic [3:0]          chan_s0,
  input  logic [31:0]         frame_s0,
  input  logic [15:0]         miss_thresh,
  input  logic                load_valid,
  input  logic [3:0]          load_chan,
  input  logic [31:0]         load_frame,
  input  logic [43:0]         load_d0,
  input  logic [39:0]         load_d1,
  input  logic [39:0]         load_d2,
  input  logic [31:0]         load_d3,
  input  logic [31:0]         load_p0,
  input  logic [47:0]         load_p1,
  input  logic [47:0]         load_p2,
  input  logic [39:0]         load_p3,
  input  logic [15:0]         load_gain,
  output logic                load_done,
  output logic [CHANNELS-1:0] miss_set,
  output logic [CHANNELS-1:0] loaded,
  output logic [43:0]         slot_delay,
  output logic [31:0]         slot_phase,
  output logic [15:0]         slot_gain
);

  localparam int INDEX = $clog2(CHANNELS);

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------

  logic [43:0] d0_bank   [CHANNELS];
  logic [39:0] d1_bank   [CHANNELS];
  logic [39:0] d2_bank   [CHANNELS];
  logic [31:0] d3_bank   [CHANNELS];
  logic [31:0] p0_bank   [CHANNELS];
  logic [47:0] p1_bank   [CHANNELS];
  logic [47:0] p2_bank   [CHANNELS];
  logic [39:0] p3_bank   [CHANNELS];
  logic [15:0] gain_bank [CHANNELS];
  logic [INDEX-1:0] bank_index;

  logic [43:0] bank_d0;
  logic        bank_loaded;
  logic        load_hit;
  logic [43:0] cur_d0;
  logic [39:0] cur_d1;
  logic [39:0] cur_d2;
  logic [31:0] cur_d3;
  logic [31:0] cur_p0;
  logic [47:0] cur_p1;
  logic [47:0] cur_p2;
  logic [39:0] cur_p3;

  assign bank_index  = chan_s0[INDEX-1:0];
  assign bank_d0     = d0_bank[bank_index];
  assign bank_loaded = loaded[bank_index];

  // The engine's terms replace the stepped state in the load slot, and that slot already uses them.
  assign load_hit  = load_valid & valid_s0 & (chan_s0 == load_chan) & (frame_s0 == load_frame);
  assign load_done = load_hit;

  assign cur_d0 = load_hit ? load_d0 : bank_d0;
  assign cur_d1 = load_hit ? load_d1 : d1_bank[bank_index];
  assign cur_d2 = load_hit ? load_d2 : d2_bank[bank_index];
  assign cur_d3 = load_hit ? load_d3 : d3_bank[bank_index];
  assign cur_p0 = load_hit ? load_p0 : p0_bank[bank_index];
  assign cur_p1 = load_hit ? load_p1 : p1_bank[bank_index];
  assign cur_p2 = load_hit ? load_p2 : p2_bank[bank_index];
  assign cur_p3 = load_hit ? load_p3 : p3_bank[bank_index];

  assign slot_delay = cur_d0;
  assign slot_phase = cur_p0;
  assign slot_gain  = load_hit ? load_gain : gain_bank[bank_index];

  // --------------------------------------------------------------------------
  // Step
  // --------------------------------------------------------------------------

  // Each rhe(X, s) enters its sum as X >>> s plus a round bit on the carry input, with ties to even.
  logic        d1_round;
  logic        d2_round;
  logic        d3_round;
  logic        p1_round;
  logic        p2_round;
  logic        p3_round;
  logic [43:0] next_d0;
  logic [39:0] next_d1;
  logic [39:0] next_d2;
  logic [31:0] next_p0;
  logic [47:0] next_p1;
  logic [47:0] next_p2;

  assign d1_round = cur_d1[15] & ((|cur_d1[14:0]) | cur_d1[16]);
  assign d2_round = cur_d2[15] & ((|cur_d2[14:0]) | cur_d2[16]);
  assign d3_round = cur_d3[7]  & ((|cur_d3[6:0])  | cur_d3[8]);
  assign p1_round = cur_p1[19] & ((|cur_p1[18:0]) | cur_p1[20]);
  assign p2_round = cur_p2[15] & ((|cur_p2[14:0]) | cur_p2[16]);
  assign p3_round = cur_p3[7]  & ((|cur_p3[6:0])  | cur_p3[8]);

  assign next_d0 = cur_d0 + {{20{cur_d1[39]}}, cur_d1[39:16]} + 44'(d1_round);
  assign next_d1 = cur_d1 + {{16{cur_d2[39]}}, cur_d2[39:16]} + 40'(d2_round);
  assign next_d2 = cur_d2 + {{16{cur_d3[31]}}, cur_d3[31:8]}  + 40'(d3_round);
  assign next_p0 = cur_p0 + {{4{cur_p1[47]}},  cur_p1[47:20]} + 32'(p1_round);
  assign next_p1 = cur_p1 + {{16{cur_p2[47]}}, cur_p2[47:16]} + 48'(p2_round);
  assign next_p2 = cur_p2 + {{16{cur_p3[39]}}, cur_p3[39:8]}  + 48'(p3_round);

  // --------------------------------------------------------------------------
  // Miss compare
  // --------------------------------------------------------------------------

  // |old - new| > T is split into old - new - T - 1 >= 0 and old - new + T < 0, so each side is one sum.
  logic signed [46:0] miss_limit;
  logic signed [46:0] miss_above;
  logic signed [46:0] miss_below;
  logic        miss;

  assign miss_limit = {7'd0, miss_thresh, 24'd0};
  assign miss_above = 47'($signed(bank_d0)) - 47'($signed(load_d0)) - miss_limit - 47'sd1;
  assign miss_below = 47'($signed(bank_d0)) - 47'($signed(load_d0)) + miss_limit;
  assign miss       = load_hit & bank_loaded & ((miss_above >= 47'sd0) | (miss_below < 47'sd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_set <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        miss_set[c] <= miss & (chan_s0 == 4'(c));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Each bank is clocked only in its channel's bank_index, where the selected state is its own, so the write-back needs
  // no hold multiplexer.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank
    logic        bank_clock;
    logic [43:0] d0;
    logic [39:0] d1;
    logic [39:0] d2;
    logic [31:0] d3;
    logic [31:0] p0;
    logic [47:0] p1;
    logic [47:0] p2;
    logic [39:0] p3;
    logic [15:0] gain;
    logic        done;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (valid_s0 & (chan_s0 == 4'(c))),
      .test_enable (scan_en),
      .clk_out     (bank_clock)
    );

    always_ff @(posedge bank_clock or negedge rst_n) begin
      if (!rst_n) begin
        d0   <= 44'd0;
        d1   <= 40'd0;
        d2   <= 40'd0;
        d3   <= 32'd0;
        p0   <= 32'd0;
        p1   <= 48'd0;
        p2   <= 48'd0;
        p3   <= 40'd0;
        gain <= 16'd0;
        done <= 1'b0;
      end else begin
        d0   <= next_d0;
        d1   <= next_d1;
        d2   <= next_d2;
        d3   <= cur_d3;
        p0   <= next_p0;
        p1   <= next_p1;
        p2   <= next_p2;
        p3   <= cur_p3;
        gain <= slot_gain;
        done <= bank_loaded | load_hit;
      end
    end

    assign d0_bank[c]   = d0;
    assign d1_bank[c]   = d1;
    assign d2_bank[c]   = d2;
    assign d3_bank[c]   = d3;
    assign p0_bank[c]   = p0;
    assign p1_bank[c]   = p1;
    assign p2_bank[c]   = p2;
    assign p3_bank[c]   = p3;
    assign gain_bank[c] = gain;
    assign loaded[c]    = done;
  end

endmodule
