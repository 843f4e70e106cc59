// ----------------------------------------------------------------------------
// epoch_mac.sv : epoch engine multiply-accumulate and result rounding
// ----------------------------------------------------------------------------

module epoch_mac (
  input  logic               clk,
  input  logic               rst_n,

  // Issue
  input  logic signed [31:0] operand_a,
  input  logic signed [17:0] operand_b,

  // Accumulate, two cycles after issue
  input  logic               accumulate_valid,
  input  logic               accumulate_first,
  input  logic [1:0]         accumulate_shift,
  input  logic signed [75:0] accumulate_base,

  // Result, three cycles after the last issue of a sum
  input  logic [2:0]         round_select,
  input  logic signed [44:0] round_addend,
  input  logic [2:0]         saturate_select,
  output logic [47:0]        result
);

  // ----------------------------------------------------------------------------
  // Encodings, the default of each case being shift 0, rounding at 6 and exact
  // ----------------------------------------------------------------------------

  localparam logic [1:0] SHIFT_17     = 2'd1;
  localparam logic [1:0] SHIFT_34     = 2'd2;

  localparam logic [2:0] ROUND_8      = 3'd1;
  localparam logic [2:0] ROUND_16     = 3'd2;
  localparam logic [2:0] ROUND_23     = 3'd3;
  localparam logic [2:0] ROUND_24     = 3'd4;
  localparam logic [2:0] ROUND_27     = 3'd5;

  localparam logic [2:0] SATURATE_32  = 3'd0;
  localparam logic [2:0] SATURATE_40  = 3'd1;
  localparam logic [2:0] SATURATE_44  = 3'd2;
  localparam logic [2:0] SATURATE_48  = 3'd3;

  // ----------------------------------------------------------------------------
  // Operand and product registers
  // ----------------------------------------------------------------------------

  logic signed [31:0] multiplicand;
  logic signed [17:0] multiplier;
  logic signed [49:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier   <= '0;
      product      <= '0;
    end else begin
      multiplicand <= operand_a;
      multiplier   <= operand_b;
      product      <= multiplicand * multiplier;
    end
  end

  // ----------------------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------------------

  logic signed [75:0] accumulator;
  logic signed [75:0] product_wide;
  logic signed [75:0] addend;
  logic signed [75:0] base;

  assign product_wide = 76'(product);
  assign base         = accumulate_first ? accumulate_base : accumulator;

  always_comb begin
    case (accumulate_shift)
      SHIFT_17: addend = product_wide <<< 17;
      SHIFT_34: addend = product_wide <<< 34;
      default:  addend = product_wide;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (accumulate_valid) begin
      accumulator <= base + addend;
    end
  end

  // ----------------------------------------------------------------------------
  // Round half to even, then add
  // ----------------------------------------------------------------------------

  // The addend joins after the rounding. Folded into the sum before it, an odd
  // addend would flip the parity that decides a tie.

  logic signed [69:0] kept;
  logic               half;
  logic               sticky;
  logic               round_up;
  logic signed [69:0] rounded;

  always_comb begin
    case (round_select)
      ROUND_8: begin
        kept   = 70'(accumulator >>> 8);
        half   = accumulator[7];
        sticky = |accumulator[6:0];
      end
      ROUND_16: begin
        kept   = 70'(accumulator >>> 16);
        half   = accumulator[15];
        sticky = |accumulator[14:0];
      end
      ROUND_23: begin
        kept   = 70'(accumulator >>> 23);
        half   = accumulator[22];
        sticky = |accumulator[21:0];
      end
      ROUND_24: begin
        kept   = 70'(accumulator >>> 24);
        half   = accumulator[23];
        sticky = |accumulator[22:0];
      end
      ROUND_27: begin
        kept   = 70'(accumulator >>> 27);
        half   = accumulator[26];
        sticky = |accumulator[25:0];
      end
      default: begin
        kept   = 70'(accumulator >>> 6);
        half   = accumulator[5];
        sticky = |accumulator[4:0];
      end
    endcase
  end

  assign round_up = half & (sticky | kept[0]);
  assign rounded  = kept + 70'(round_addend) + 70'(round_up);

  // ----------------------------------------------------------------------------
  // Saturation
  // ----------------------------------------------------------------------------

  logic fits_32;
  logic fits_40;
  logic fits_44;
  logic fits_48;

  assign fits_32 = (rounded[69:31] == {39{rounded[69]}});
  assign fits_40 = (rounded[69:39] == {31{rounded[69]}});
  assign fits_44 = (rounded[69:43] == {27{rounded[69]}});
  assign fits_48 = (rounded[69:47] == {23{rounded[69]}});

  always_comb begin
    case (saturate_select)
      SATURATE_32: begin
        if (fits_32) result = 48'(rounded[31:0]);
        else         result = rounded[69] ? 48'(32'h8000_0000) : 48'(32'h7fff_ffff);
      end
      SATURATE_40: begin
        if (fits_40) result = 48'(rounded[39:0]);
        else         result = rounded[69] ? 48'(40'h80_0000_0000) : 48'(40'h7f_ffff_ffff);
      end
      SATURATE_44: begin
        if (fits_44) result = 48'(rounded[43:0]);
        else         result = rounded[69] ? 48'(44'h800_0000_0000) : 48'(44'h7ff_ffff_ffff);
      end
      SATURATE_48: begin
        if (fits_48) result = rounded[47:0];
        else         result = rounded[69] ? 48'h8000_0000_0000 : 48'h7fff_ffff_ffff;
      end
      default: begin
        result = rounded[47:0];
      end
    endcase
  end

endmodule
