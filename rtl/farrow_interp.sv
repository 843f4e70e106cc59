// ----------------------------------------------------------------------------
// farrow_interp.sv : cubic Lagrange Farrow interpolator
// ----------------------------------------------------------------------------

module farrow_interp (
  input  logic        clk_pipe,
  input  logic        rst_n,
  input  logic [11:0] mu_s2,
  input  logic [31:0] tap_i_s3,
  input  logic [31:0] tap_q_s3,
  output logic [11:0] y_i_s6,
  output logic [11:0] y_q_s6
);

  // --------------------------------------------------------------------------
  // Rounding ties
  // --------------------------------------------------------------------------

  function automatic logic [17:0] lowest_one(input logic [17:0] value);
    logic below;
    below = 1'b0;
    for (int j = 0; j < 18; j++) begin
      lowest_one[j] = value[j] & ~below;
      below         = below | value[j];
    end
  endfunction

  // The low s bits of a b are exactly 2^(s-1) when the trailing zeros of a and b add up to s - 1. The tie is found
  // from the operands beside the multiplier and only clears the result's LSB, so it adds no carry chain.
  function automatic logic product_tie(input logic [17:0] a, input logic [17:0] b, input int half);
    logic [17:0] a_lowest;
    logic [17:0] b_lowest;
    a_lowest    = lowest_one(a);
    b_lowest    = lowest_one(b);
    product_tie = 1'b0;
    for (int j = 0; j < 18; j++) begin
      for (int k = 0; k < 18; k++) begin
        if (j + k == half) begin
          product_tie = product_tie | (a_lowest[j] & b_lowest[k]);
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Fraction pipeline
  // --------------------------------------------------------------------------

  logic [11:0] mu_s3;
  logic [11:0] mu_s4;
  logic [11:0] mu_s5;

  // The fraction and phase registers are cloned in the layout, and copies without a reset could power up apart
  // from their original until the first clock. A reset makes every copy equal from reset on.
  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      mu_s3 <= '0;
      mu_s4 <= '0;
      mu_s5 <= '0;
    end else begin
      mu_s3 <= mu_s2;
      mu_s4 <= mu_s3;
      mu_s5 <= mu_s4;
    end
  end

  // --------------------------------------------------------------------------
  // I and Q lanes
  // --------------------------------------------------------------------------

  logic [1:0][31:0] lane_taps;
  logic [1:0][11:0] lane_y;

  assign lane_taps = {tap_q_s3, tap_i_s3};
  assign y_i_s6    = lane_y[0];
  assign y_q_s6    = lane_y[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // S3 coefficients
    logic signed [11:0] x_m1;
    logic signed [11:0] x_0;
    logic signed [11:0] x_1;
    logic signed [11:0] x_2;
    logic signed [11:0] c3;
    logic signed [11:0] c2;
    logic signed [11:0] c1;
    logic signed [11:0] c0;

    assign x_m1 = 12'(signed'(lane_taps[lane][7:0]));
    assign x_0  = 12'(signed'(lane_taps[lane][15:8]));
    assign x_1  = 12'(signed'(lane_taps[lane][23:16]));
    assign x_2  = 12'(signed'(lane_taps[lane][31:24]));

    assign c3 = x_2 - x_m1 + 12'sd3 * x_0 - 12'sd3 * x_1;
    assign c2 = 12'sd3 * x_m1 - 12'sd6 * x_0 + 12'sd3 * x_1;
    assign c1 = 12'sd6 * x_1 - 12'sd2 * x_m1 - 12'sd3 * x_0 - x_2;
    assign c0 = 12'sd6 * x_0;

    logic signed [11:0] c3_s3;
    logic signed [11:0] c2_s3;
    logic signed [11:0] c1_s3;
    logic signed [11:0] c0_s3;

    always_ff @(posedge clk_pipe) begin
      c3_s3 <= c3;
      c2_s3 <= c2;
      c1_s3 <= c1;
      c0_s3 <= c0;
    end

    // S4 H3 = rhe(C3 mu + C2 2^12, 8)
    logic signed [24:0] h3_sum;
    logic               h3_tie;

    assign h3_sum = 25'(c3_s3) * 25'(signed'({1'b0, mu_s3})) + (25'(c2_s3) <<< 12) + 25'sd128;
    assign h3_tie = product_tie(18'(c3_s3), 18'(mu_s3), 7);

    logic signed [17:0] h3_s4;
    logic signed [11:0] c1_s4;
    logic signed [11:0] c0_s4;

    always_ff @(posedge clk_pipe) begin
      h3_s4 <= {h3_sum[24], h3_sum[24:9], h3_sum[8] & ~h3_tie};
      c1_s4 <= c1_s3;
      c0_s4 <= c0_s3;
    end

    // S5 H2 = rhe(H3 mu + C1 2^16, 12)
    logic signed [30:0] h2_sum;
    logic               h2_tie;

    assign h2_sum = 31'(h3_s4) * 31'(signed'({1'b0, mu_s4})) + (31'(c1_s4) <<< 16) + 31'sd2048;
    assign h2_tie = product_tie(h3_s4, 18'(mu_s4), 11);

    logic signed [17:0] h2_s5;
    logic signed [11:0] c0_s5;

    always_ff @(posedge clk_pipe) begin
      h2_s5 <= {h2_sum[29:13], h2_sum[12] & ~h2_tie};
      c0_s5 <= c0_s4;
    end

    // S6 Y = rhe(H2 mu + C0 2^16, 16)
    logic signed [30:0] y_sum;
    logic               y_tie;

    assign y_sum = 31'(h2_s5) * 31'(signed'({1'b0, mu_s5})) + (31'(c0_s5) <<< 16) + 31'sd32768;
    assign y_tie = product_tie(h2_s5, 18'(mu_s5), 15);

    logic signed [11:0] y_s6;

    always_ff @(posedge clk_pipe) begin
      y_s6 <= {y_sum[27:17], y_sum[16] & ~y_tie};
    end

    assign lane_y[lane] = y_s6;

    // Bits dropped by rounding
    logic unused_bits;

    assign unused_bits = ^{h3_sum[7:0], h2_sum[30], h2_sum[11:0], y_sum[30:28], y_sum[15:0]};

  end

endmodule
