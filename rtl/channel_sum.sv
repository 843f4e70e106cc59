// ----------------------------------------------------------------------------
// channel_sum.sv : frame accumulation, rounding and output register
// ----------------------------------------------------------------------------

module channel_sum (
  input  logic        clk_pipe,
  input  logic        rst_n,
  input  logic        valid_s2,
  input  logic        last_s2,
  input  logic [29:0] ri_sum_s7,
  input  logic [29:1] ri_carry_s7,
  input  logic [29:0] rq_sum_s7,
  input  logic [29:1] rq_carry_s7,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        back_busy
);

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------

  logic valid_s3;
  logic valid_s4;
  logic valid_s5;
  logic valid_s6;
  logic valid_s7;
  logic last_s3;
  logic last_s4;
  logic last_s5;
  logic last_s6;
  logic last_s7;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
    end
  end

  always_ff @(posedge clk_pipe) begin
    last_s3 <= last_s2;
    last_s4 <= last_s3;
    last_s5 <= last_s4;
    last_s6 <= last_s5;
    last_s7 <= last_s6;
  end

  // --------------------------------------------------------------------------
  // S8 accumulation and rounding
  // --------------------------------------------------------------------------

  // At the frame's last channel the sum also takes 2^7, the rounding constant of rhe(A, 8), so one carry chain
  // serves the accumulator and the output. The accumulators restart at zero there, so the bias never stays in them.
  logic signed [29:0] accumulator_i_s8;
  logic signed [29:0] accumulator_q_s8;
  logic        [29:0] round_bias;
  logic signed [29:0] total_i;
  logic signed [29:0] total_q;
  logic               tie_i;
  logic               tie_q;
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  assign round_bias = {22'd0, last_s7, 7'd0};
  assign total_i    = accumulator_i_s8 + ri_sum_s7 + {ri_carry_s7, 1'b0} + round_bias;
  assign total_q    = accumulator_q_s8 + rq_sum_s7 + {rq_carry_s7, 1'b0} + round_bias;
  assign tie_i      = total_i[7:0] == 8'h00;
  assign tie_q      = total_q[7:0] == 8'h00;
  assign rounded_i  = {total_i[29:9], total_i[8] & ~tie_i};
  assign rounded_q  = {total_q[29:9], total_q[8] & ~tie_q};

  // Saturation
  always_comb begin
    sample_i = rounded_i[15:0];
    if (rounded_i > 22'sd32767) begin
      sample_i = 16'sh7fff;
    end
    if (rounded_i < -22'sd32768) begin
      sample_i = 16'sh8000;
    end
  end

  always_comb begin
    sample_q = rounded_q[15:0];
    if (rounded_q > 22'sd32767) begin
      sample_q = 16'sh7fff;
    end
    if (rounded_q < -22'sd32768) begin
      sample_q = 16'sh8000;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators and output register
  // --------------------------------------------------------------------------

  logic        frame_done;
  logic        out_valid_s8;
  logic [31:0] out_data_s8;

  assign frame_done = valid_s7 & last_s7;

  // The last channel's slot restarts both accumulators at zero for the next frame.
  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i_s8 <= '0;
      accumulator_q_s8 <= '0;
      out_valid_s8     <= 1'b0;
      out_data_s8      <= '0;
    end else begin
      out_valid_s8 <= frame_done;
      if (valid_s7) begin
        accumulator_i_s8 <= last_s7 ? 30'sd0 : total_i;
        accumulator_q_s8 <= last_s7 ? 30'sd0 : total_q;
      end
      if (frame_done) begin
        out_data_s8 <= {sample_i, sample_q};
      end
    end
  end

  assign out_valid = out_valid_s8;
  assign out_data  = out_data_s8;
  assign back_busy = valid_s2 | valid_s3 | valid_s4 | valid_s5 | valid_s6 | valid_s7 | out_valid_s8;

endmodule
