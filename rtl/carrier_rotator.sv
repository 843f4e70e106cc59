// ----------------------------------------------------------------------------
// carrier_rotator.sv : carrier phase lookup, gain and complex rotation
// ----------------------------------------------------------------------------

module carrier_rotator (
  input  logic        clk_pipe,
  input  logic        rst_n,
  input  logic        contrib_s2,
  input  logic [31:0] p0_s2,
  input  logic [15:0] gain_s2,
  input  logic [11:0] y_i_s6,
  input  logic [11:0] y_q_s6,
  output logic [29:0] ri_sum_s7,
  output logic [29:1] ri_carry_s7,
  output logic [29:0] rq_sum_s7,
  output logic [29:1] rq_carry_s7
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
  // Booth partial products and carry-save reduction
  // --------------------------------------------------------------------------

  // One radix-4 row, inverted when the digit is negative. The matching +1 goes into a free low bit of the next
  // row, and the last row's into a row of its own.
  function automatic logic [29:0] booth_row(input logic [11:0] multiplicand, input logic [2:0] window,
                                            input logic negate);
    logic        one;
    logic        two;
    logic [29:0] magnitude;
    one       = window[1] ^ window[0];
    two       = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    magnitude = '0;
    if (one) begin
      magnitude = 30'(signed'(multiplicand));
    end
    if (two) begin
      magnitude = 30'(signed'(multiplicand)) << 1;
    end
    booth_row = magnitude ^ {30{window[2] ^ negate}};
  endfunction

  // Six rows of a b, or of -a b when negate is set, without the last row's +1
  function automatic logic [5:0][29:0] booth_rows(input logic [11:0] a, input logic [11:0] b, input logic negate);
    logic [12:0] extended;
    logic [2:0]  window;
    extended = {b, 1'b0};
    for (int k = 0; k < 6; k++) begin
      window        = extended[2 * k +: 3];
      booth_rows[k] = booth_row(a, window, negate) << (2 * k);
      if (k > 0) begin
        booth_rows[k][2 * k - 2] = extended[2 * k] ^ negate;
      end
    end
  endfunction

  function automatic logic [1:0][29:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // a1 b1 + a2 b2 (b2 negated on request) as a sum and a carry vector, modulo 2^30
  function automatic logic [1:0][29:0] product_pair(input logic [11:0] a1, input logic [11:0] b1,
                                                    input logic [11:0] a2, input logic [11:0] b2,
                                                    input logic negate2);
    logic [12:0][29:0] rows;
    logic [8:0][29:0]  level1;
    logic [5:0][29:0]  level2;
    logic [3:0][29:0]  level3;
    logic [2:0][29:0]  level4;
    logic              negative1;
    logic              negative2;

    // partial products
    rows[5:0]  = booth_rows(a1, b1, 1'b0);
    rows[11:6] = booth_rows(a2, b2, negate2);
    negative1  = b1[11];
    negative2  = b2[11] ^ negate2;
    rows[12]   = 30'({negative1 & negative2, negative1 ^ negative2}) << 10;

    // five 3:2 levels
    for (int g = 0; g < 4; g++) begin
      level1[2 * g +: 2] = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      level2[2 * g +: 2] = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2 * g +: 2] = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2]   = level3[3];

    product_pair = compress(level4[0], level4[1], level4[2]);
  endfunction

  // --------------------------------------------------------------------------
  // Phase and gain sideband
  // --------------------------------------------------------------------------

  logic [31:0] p0_s3;
  logic [31:0] p0_s4;
  logic [15:0] gain_s3;
  logic [15:0] gain_s4;
  logic [15:0] gain_s5;

  // A channel that does not contribute takes zero gain, so both its products are exactly zero.
  // The phase registers are cloned in the layout, and copies without a reset could power up apart from their
  // original until the first clock. A reset makes every copy equal from reset on.
  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      p0_s3 <= '0;
      p0_s4 <= '0;
    end else begin
      p0_s3 <= p0_s2;
      p0_s4 <= p0_s3;
    end
  end

  always_ff @(posedge clk_pipe) begin
    gain_s3 <= contrib_s2 ? gain_s2 : 16'd0;
    gain_s4 <= gain_s3;
    gain_s5 <= gain_s4;
  end

  // --------------------------------------------------------------------------
  // S5 phase index and sine table
  // --------------------------------------------------------------------------

  logic [9:0]  phase_rounded;
  logic        phase_tie;
  logic [9:0]  phase_index;
  logic [1:0]  quadrant;
  logic [10:0] table_sine;
  logic [10:0] table_cosine;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign phase_rounded = p0_s4[31:22] + 10'(p0_s4[21]);
  assign phase_tie     = p0_s4[21] & ~|p0_s4[20:0];
  assign phase_index   = {phase_rounded[9:1], phase_rounded[0] & ~phase_tie};
  assign quadrant      = phase_index[9:8];

  sincos_table u_table (
    .index  (phase_index[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  assign sine_magnitude   = quadrant[0] ? table_cosine : table_sine;
  assign cosine_magnitude = quadrant[0] ? table_sine : table_cosine;
  assign sine_negative    = quadrant[1];
  assign cosine_negative  = quadrant[1] ^ quadrant[0];

  logic signed [11:0] sine_s5;
  logic signed [11:0] cosine_s5;

  always_ff @(posedge clk_pipe) begin
    sine_s5   <= sine_negative ? -12'(sine_magnitude) : 12'(sine_magnitude);
    cosine_s5 <= cosine_negative ? -12'(cosine_magnitude) : 12'(cosine_magnitude);
  end

  // --------------------------------------------------------------------------
  // S6 GC = rhe(G C, 16) and GS = rhe(G S, 16)
  // --------------------------------------------------------------------------

  logic signed [28:0] gc_sum;
  logic signed [28:0] gs_sum;
  logic               gc_tie;
  logic               gs_tie;

  assign gc_sum = 29'(signed'({1'b0, gain_s5})) * 29'(cosine_s5) + 29'sd32768;
  assign gs_sum = 29'(signed'({1'b0, gain_s5})) * 29'(sine_s5) + 29'sd32768;
  assign gc_tie = product_tie(18'(gain_s5), 18'(cosine_s5), 15);
  assign gs_tie = product_tie(18'(gain_s5), 18'(sine_s5), 15);

  logic signed [11:0] gc_s6;
  logic signed [11:0] gs_s6;

  always_ff @(posedge clk_pipe) begin
    gc_s6 <= {gc_sum[27:17], gc_sum[16] & ~gc_tie};
    gs_s6 <= {gs_sum[27:17], gs_sum[16] & ~gs_tie};
  end

  // Bits dropped by rounding
  logic unused_bits;

  assign unused_bits = ^{gc_sum[28], gc_sum[15:0], gs_sum[28], gs_sum[15:0]};

  // --------------------------------------------------------------------------
  // S7 RI = YI GC - YQ GS and RQ = YI GS + YQ GC in carry-save form
  // --------------------------------------------------------------------------

  logic [1:0][29:0] ri_vectors;
  logic [1:0][29:0] rq_vectors;

  assign ri_vectors = product_pair(y_i_s6, gc_s6, y_q_s6, gs_s6, 1'b1);
  assign rq_vectors = product_pair(y_i_s6, gs_s6, y_q_s6, gc_s6, 1'b0);

  always_ff @(posedge clk_pipe) begin
    ri_sum_s7   <= ri_vectors[0];
    ri_carry_s7 <= ri_vectors[1][29:1];
    rq_sum_s7   <= rq_vectors[0];
    rq_carry_s7 <= rq_vectors[1][29:1];
  end

endmodule
