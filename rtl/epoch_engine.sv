// ----------------------------------------------------------------------------
// epoch_engine.sv : feedback epochs, schedule and channel term computation
// ----------------------------------------------------------------------------

module epoch_engine #(
  parameter int CHANNELS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_n_sync,
  input  logic                scan_en,

  // Feedback port
  input  logic                fb_valid,
  input  logic [63:0]         fb_data,
  output logic                fb_ready,

  // Frame sequencer and registers
  input  logic                enable,
  input  logic                frame_start_s0,
  input  logic [31:0]         frame_s0,
  input  logic [7:0]          loop_latency,
  input  logic [30:0]         carrier_k,
  input  logic [31:0]         ref_frame0,
  input  logic [31:0]         ref_frame1,
  input  logic                swap_pending,

  // Parameter memory
  output logic                mem_req,
  output logic [7:0]          mem_addr,
  input  logic [31:0]         mem_rdata,
  input  logic                mem_rvalid,

  // Stepper load
  output logic                load_valid,
  output logic [3:0]          load_chan,
  output logic [31:0]         load_frame,
  output logic [43:0]         load_d0,
  output logic [39:0]         load_d1,
  output logic [39:0]         load_d2,
  output logic [31:0]         load_d3,
  output logic [31:0]         load_p0,
  output logic [47:0]         load_p1,
  output logic [47:0]         load_p2,
  output logic [39:0]         load_p3,
  output logic [15:0]         load_gain,
  input  logic                load_done,

  // Status
  output logic                engine_busy,
  output logic                active_buffer,
  output logic                swap_taken,
  output logic                stale_set,
  output logic                seq_error_set,
  output logic                fb_dropped_set,
  output logic [3:0]          last_seq,
  output logic [CHANNELS-1:0] clamp_set
);

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  // R = E, frames per channel and engine latency in frames
  localparam int         FRAMES       = (32 + CHANNELS - 1) / CHANNELS;
  localparam logic [7:0] LATENCY      = 8'(FRAMES);
  localparam logic [7:0] COUNT_RELOAD = 8'(FRAMES - 1);
  localparam logic [3:0] LAST_CHANNEL = 4'(CHANNELS - 1);

  localparam logic [2:0] WORD_C0      = 3'd0;
  localparam logic [2:0] WORD_C1      = 3'd1;
  localparam logic [2:0] WORD_C2      = 3'd2;
  localparam logic [2:0] WORD_C3      = 3'd3;
  localparam logic [2:0] WORD_LOS_XY  = 3'd4;
  localparam logic [2:0] WORD_LOS_Z   = 3'd5;

  // Operand A
  localparam logic [2:0] A_C3         = 3'd0;
  localparam logic [2:0] A_C2         = 3'd1;
  localparam logic [2:0] A_Y          = 3'd2;
  localparam logic [2:0] A_A2         = 3'd3;
  localparam logic [2:0] A_DEVIATION  = 3'd4;
  localparam logic [2:0] A_RATE       = 3'd5;
  localparam logic [2:0] A_NEG_K      = 3'd6;

  // Operand B
  localparam logic [2:0] B_SHIFT      = 3'd0;
  localparam logic [2:0] B_SHIFT3     = 3'd1;
  localparam logic [2:0] B_LOS        = 3'd2;
  localparam logic [2:0] B_2P16       = 3'd3;
  localparam logic [2:0] B_ONE        = 3'd4;
  localparam logic [2:0] B_LIMB       = 3'd5;

  // Product alignment
  localparam logic [1:0] SHIFT_0      = 2'd0;
  localparam logic [1:0] SHIFT_17     = 2'd1;
  localparam logic [1:0] SHIFT_34     = 2'd2;

  // Accumulator start value
  localparam logic [3:0] BASE_ACC     = 4'd0;
  localparam logic [3:0] BASE_ZERO    = 4'd1;
  localparam logic [3:0] BASE_C0      = 4'd2;
  localparam logic [3:0] BASE_C1      = 4'd3;
  localparam logic [3:0] BASE_A1C3    = 4'd4;
  localparam logic [3:0] BASE_C3X6    = 4'd5;

  // Result register
  localparam logic [3:0] TARGET_NONE  = 4'd0;
  localparam logic [3:0] TARGET_Y     = 4'd1;
  localparam logic [3:0] TARGET_A2    = 4'd2;
  localparam logic [3:0] TARGET_Q1    = 4'd3;
  localparam logic [3:0] TARGET_A1    = 4'd4;
  localparam logic [3:0] TARGET_D0    = 4'd5;
  localparam logic [3:0] TARGET_D1    = 4'd6;
  localparam logic [3:0] TARGET_D2    = 4'd7;
  localparam logic [3:0] TARGET_P0    = 4'd8;
  localparam logic [3:0] TARGET_P1    = 4'd9;
  localparam logic [3:0] TARGET_P2    = 4'd10;
  localparam logic [3:0] TARGET_P3    = 4'd11;

  // Term added after the rounding
  localparam logic [2:0] ADD_NONE     = 3'd0;
  localparam logic [2:0] ADD_C2       = 3'd1;
  localparam logic [2:0] ADD_C1       = 3'd2;
  localparam logic [2:0] ADD_Q1       = 3'd3;
  localparam logic [2:0] ADD_C3_HIGH  = 3'd4;

  // Rounding and saturation of the result
  localparam logic [2:0] ROUND_6      = 3'd0;
  localparam logic [2:0] ROUND_8      = 3'd1;
  localparam logic [2:0] ROUND_16     = 3'd2;
  localparam logic [2:0] ROUND_23     = 3'd3;
  localparam logic [2:0] ROUND_24     = 3'd4;
  localparam logic [2:0] ROUND_27     = 3'd5;

  localparam logic [2:0] SATURATE_32  = 3'd0;
  localparam logic [2:0] SATURATE_40  = 3'd1;
  localparam logic [2:0] SATURATE_44  = 3'd2;
  localparam logic [2:0] SATURATE_48  = 3'd3;
  localparam logic [2:0] EXACT        = 3'd4;

  // ----------------------------------------------------------------------------
  // Channel schedule
  // ----------------------------------------------------------------------------

  // Each entry is the product issued at that step of a channel. The sum it
  // belongs to starts from the base two steps later, and three steps later
  // the sum is rounded, the addend joins and the result lands in the target.
  typedef struct packed {
    logic       valid;
    logic [2:0] a_select;
    logic [2:0] b_select;
    logic [1:0] index;
    logic [1:0] limb;
    logic [1:0] shift;
    logic [3:0] base;
    logic [3:0] target;
    logic [2:0] addend;
  } operation_t;

  function automatic operation_t product(input logic [2:0] a_select, input logic [2:0] b_select,
                                         input logic [1:0] index, input logic [1:0] limb,
                                         input logic [1:0] shift, input logic [3:0] base,
                                         input logic [3:0] target, input logic [2:0] addend);
    operation_t op;
    op.valid    = 1'b1;
    op.a_select = a_select;
    op.b_select = b_select;
    op.index    = index;
    op.limb     = limb;
    op.shift    = shift;
    op.base     = base;
    op.target   = target;
    op.addend   = addend;
    return op;
  endfunction

  function automatic operation_t schedule(input logic [4:0] step);
    operation_t op;
    case (step)
      // Y2 = sat32(rhe(c3 t, 16) + c2), A2 = sat32(rhe(c3 3t, 16) + c2)
      5'd4:  op = product(A_C3,        B_SHIFT,  2'd0, 2'd0, SHIFT_0,  BASE_ZERO, TARGET_Y,    ADD_C2);
      5'd5:  op = product(A_C3,        B_SHIFT3, 2'd0, 2'd0, SHIFT_0,  BASE_ZERO, TARGET_A2,   ADD_C2);

      // Q1 = rhe(c0 2^18 + P 2^21 + V s, 6), its even part passing the rounding unchanged
      5'd6:  op = product(A_DEVIATION, B_LOS,    2'd0, 2'd0, SHIFT_0,  BASE_C0,   TARGET_NONE, ADD_NONE);
      5'd7:  op = product(A_DEVIATION, B_LOS,    2'd1, 2'd0, SHIFT_0,  BASE_ACC,  TARGET_NONE, ADD_NONE);
      5'd8:  op = product(A_DEVIATION, B_LOS,    2'd2, 2'd0, SHIFT_0,  BASE_ACC,  TARGET_Q1,   ADD_NONE);

      // Y1 = sat32(rhe(Y2 t, 16) + c1)
      5'd9:  op = product(A_Y,         B_SHIFT,  2'd0, 2'd0, SHIFT_0,  BASE_ZERO, TARGET_Y,    ADD_C1);

      // A1 + (c3 >> 24) = rhe(c1 2^16 + (A2 + c2) t + V 2^18, 8) + (c3 >> 24)
      5'd10: op = product(A_A2,        B_SHIFT,  2'd0, 2'd0, SHIFT_0,  BASE_C1,   TARGET_NONE, ADD_NONE);
      5'd11: op = product(A_C2,        B_SHIFT,  2'd0, 2'd0, SHIFT_0,  BASE_ACC,  TARGET_NONE, ADD_NONE);
      5'd12: op = product(A_RATE,      B_LOS,    2'd0, 2'd0, SHIFT_0,  BASE_ACC,  TARGET_NONE, ADD_NONE);
      5'd13: op = product(A_RATE,      B_LOS,    2'd1, 2'd0, SHIFT_0,  BASE_ACC,  TARGET_NONE, ADD_NONE);
      5'd14: op = product(A_RATE,      B_LOS,    2'd2, 2'd0, SHIFT_0,  BASE_ACC,  TARGET_A1,   ADD_C3_HIGH);

      // d0 = sat44(rhe(Y1 t, 8) + Q1)
      5'd15: op = product(A_Y,         B_SHIFT,  2'd0, 2'd0, SHIFT_0,  BASE_ZERO, TARGET_D0,   ADD_Q1);

      // d1 = sat40(rhe(A1 2^24 + c3 + A2 2^16, 24)), A1 2^24 + c3 formed by concatenation
      5'd16: op = product(A_A2,        B_2P16,   2'd0, 2'd0, SHIFT_0,  BASE_A1C3, TARGET_D1,   ADD_NONE);

      // d2 = sat40(rhe(6 c3 + A2 2^17, 8))
      5'd17: op = product(A_A2,        B_ONE,    2'd0, 2'd0, SHIFT_17, BASE_C3X6, TARGET_D2,   ADD_NONE);

      // p3, p0, p1, p2 = rhe(-K d, 23 or 27) by 17-bit limbs of d
      5'd18: op = product(A_NEG_K,     B_LIMB,   2'd3, 2'd0, SHIFT_0,  BASE_ZERO, TARGET_NONE, ADD_NONE);
      5'd19: op = product(A_NEG_K,     B_LIMB,   2'd3, 2'd1, SHIFT_17, BASE_ACC,  TARGET_P3,   ADD_NONE);
      5'd20: op = product(A_NEG_K,     B_LIMB,   2'd0, 2'd0, SHIFT_0,  BASE_ZERO, TARGET_NONE, ADD_NONE);
      5'd21: op = product(A_NEG_K,     B_LIMB,   2'd0, 2'd1, SHIFT_17, BASE_ACC,  TARGET_NONE, ADD_NONE);
      5'd22: op = product(A_NEG_K,     B_LIMB,   2'd0, 2'd2, SHIFT_34, BASE_ACC,  TARGET_P0,   ADD_NONE);
      5'd23: op = product(A_NEG_K,     B_LIMB,   2'd1, 2'd0, SHIFT_0,  BASE_ZERO, TARGET_NONE, ADD_NONE);
      5'd24: op = product(A_NEG_K,     B_LIMB,   2'd1, 2'd1, SHIFT_17, BASE_ACC,  TARGET_NONE, ADD_NONE);
      5'd25: op = product(A_NEG_K,     B_LIMB,   2'd1, 2'd2, SHIFT_34, BASE_ACC,  TARGET_P1,   ADD_NONE);
      5'd26: op = product(A_NEG_K,     B_LIMB,   2'd2, 2'd0, SHIFT_0,  BASE_ZERO, TARGET_NONE, ADD_NONE);
      5'd27: op = product(A_NEG_K,     B_LIMB,   2'd2, 2'd1, SHIFT_17, BASE_ACC,  TARGET_NONE, ADD_NONE);
      5'd28: op = product(A_NEG_K,     B_LIMB,   2'd2, 2'd2, SHIFT_34, BASE_ACC,  TARGET_P2,   ADD_NONE);
      default: op = '0;
    endcase
    return op;
  endfunction

  // ----------------------------------------------------------------------------
  // Feedback port, on the free clock
  // ----------------------------------------------------------------------------

  logic        busy;
  logic        busy_next;
  logic        epoch_finish;
  logic [63:0] feedback;
  logic        feedback_taken;
  logic        feedback_dropped;

  assign epoch_finish = load_valid & load_done & (load_chan == LAST_CHANNEL);
  assign busy_next    = (fb_valid & fb_ready & enable) | (busy & ~epoch_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback         <= '0;
      feedback_taken   <= 1'b0;
      feedback_dropped <= 1'b0;
      busy             <= 1'b0;
      fb_ready         <= 1'b0;
    end else begin
      if (fb_ready) begin
        feedback <= fb_data;
      end
      feedback_taken   <= fb_valid & fb_ready & enable;
      feedback_dropped <= fb_valid & fb_ready & ~enable;
      busy             <= busy_next;
      fb_ready         <= ~busy_next;
    end
  end

  assign engine_busy    = busy;
  assign fb_dropped_set = feedback_dropped;

  // ----------------------------------------------------------------------------
  // Engine clock
  // ----------------------------------------------------------------------------

  logic engine_clk;

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_out     (engine_clk)
  );

  // ----------------------------------------------------------------------------
  // Sequence check
  // ----------------------------------------------------------------------------

  logic [3:0] feedback_seq;
  logic       seq_seen;

  assign feedback_seq  = feedback[63:60];
  assign seq_error_set = feedback_taken & seq_seen & (feedback_seq != last_seq + 4'd1);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seq <= 4'd0;
      seq_seen <= 1'b0;
    end else if (feedback_taken) begin
      last_seq <= feedback_seq;
      seq_seen <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Epoch start and channel starts
  // ----------------------------------------------------------------------------

  logic        waiting;
  logic        starting;
  logic [7:0]  frames_left;
  logic [3:0]  next_chan;
  logic [31:0] next_frame;
  logic [8:0]  next_shift;
  logic [31:0] epoch_ref;
  logic [31:0] epoch_neg_k;

  logic        epoch_start;
  logic        latency_short;
  logic        channel_start;
  logic        buffer_now;
  logic [31:0] ref_now;
  logic [3:0]  chan_now;
  logic [31:0] frame_now;
  logic [8:0]  shift_now;

  // The first frame start after the word is accepted is frame F.
  assign epoch_start   = (feedback_taken | waiting) & frame_start_s0;
  assign swap_taken    = epoch_start & swap_pending;
  assign stale_set     = epoch_start & ~swap_pending;
  assign latency_short = loop_latency <= LATENCY;
  assign channel_start = epoch_start ? latency_short : (starting & frame_start_s0 & (frames_left == 8'd0));

  assign buffer_now = active_buffer ^ swap_taken;
  assign ref_now    = buffer_now ? ref_frame1 : ref_frame0;
  assign chan_now   = epoch_start ? 4'd0 : next_chan;
  assign frame_now  = epoch_start ? frame_s0 + 32'(loop_latency) : next_frame;
  assign shift_now  = epoch_start ? 9'(loop_latency) : next_shift;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      starting      <= 1'b0;
      frames_left   <= 8'd0;
      next_chan     <= 4'd0;
      next_frame    <= 32'd0;
      next_shift    <= 9'd0;
      epoch_ref     <= 32'd0;
      epoch_neg_k   <= 32'd0;
      active_buffer <= 1'b0;
    end else begin
      waiting <= (feedback_taken | waiting) & ~frame_start_s0;

      if (epoch_start) begin
        active_buffer <= buffer_now;
        epoch_ref     <= ref_now;
        epoch_neg_k   <= -{1'b0, carrier_k};
      end

      if (channel_start) begin
        starting    <= chan_now != LAST_CHANNEL;
        frames_left <= COUNT_RELOAD;
        next_chan   <= chan_now + 4'd1;
        next_frame  <= frame_now + 32'(FRAMES);
        next_shift  <= shift_now + 9'(FRAMES);
      end else if (epoch_start) begin
        starting    <= 1'b1;
        frames_left <= loop_latency - LATENCY - 8'd1;
        next_chan   <= 4'd0;
        next_frame  <= frame_now;
        next_shift  <= shift_now;
      end else if (starting & frame_start_s0) begin
        frames_left <= frames_left - 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Channel step, shift in frames and memory reads
  // ----------------------------------------------------------------------------

  logic [4:0]         step;
  logic [3:0]         work_chan;
  logic [8:0]         work_shift;
  logic signed [15:0] shift;
  logic               shift_clamped;

  logic signed [31:0] shift_raw;
  logic               shift_high;
  logic               shift_low;

  assign shift_raw  = frame_now - (epoch_start ? ref_now : epoch_ref);
  assign shift_high = ~shift_raw[31] & (shift_raw[30:15] != 16'h0000);
  assign shift_low  = shift_raw[31] & (shift_raw[30:15] != 16'hffff);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= 5'd0;
      work_chan     <= 4'd0;
      work_shift    <= 9'd0;
      shift         <= 16'sd0;
      shift_clamped <= 1'b0;
    end else begin
      if (channel_start) begin
        step          <= 5'd1;
        work_chan     <= chan_now;
        work_shift    <= shift_now;
        shift_clamped <= shift_high | shift_low;
        if (shift_high)     shift <= 16'sh7fff;
        else if (shift_low) shift <= -16'sh8000;
        else                shift <= shift_raw[15:0];
      end else if (step != 5'd0) begin
        step <= step + 5'd1;
      end
    end
  end

  // The memory request drives the parameter memory's pin registers, so it takes the reset synchronously on the free
  // clock. An asynchronous clear could change the request inside their setup window and let a waiting AXI write
  // latch a half-switched grant.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      mem_req  <= 1'b0;
      mem_addr <= 8'd0;
    end else begin
      // Reads of c3, u_xy, c2, c0, u_z with gain, c1 in steps 1 to 6
      case (step)
        5'd1:    mem_addr[2:0] <= WORD_LOS_XY;
        5'd2:    mem_addr[2:0] <= WORD_C2;
        5'd3:    mem_addr[2:0] <= WORD_C0;
        5'd4:    mem_addr[2:0] <= WORD_LOS_Z;
        5'd5:    mem_addr[2:0] <= WORD_C1;
        default: mem_addr[2:0] <= mem_addr[2:0];
      endcase

      if (channel_start) begin
        mem_req  <= 1'b1;
        mem_addr <= {buffer_now, chan_now, WORD_C3};
      end else if (step == 5'd6) begin
        mem_req  <= 1'b0;
      end
    end
  end

  always_comb begin
    clamp_set = '0;
    if (step == 5'd1 && shift_clamped) begin
      clamp_set[work_chan] = 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Parameter words
  // ----------------------------------------------------------------------------

  logic signed [31:0] coef0;
  logic signed [31:0] coef1;
  logic signed [31:0] coef2;
  logic signed [31:0] coef3;
  logic        [31:0] los_xy;
  logic        [31:0] los_z_gain;

  // Read data arrives two steps after each request, straight from the macro.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef0      <= 32'sd0;
      coef1      <= 32'sd0;
      coef2      <= 32'sd0;
      coef3      <= 32'sd0;
      los_xy     <= 32'd0;
      los_z_gain <= 32'd0;
    end else begin
      case (step)
        5'd3:    coef3      <= mem_rdata;
        5'd4:    los_xy     <= mem_rdata;
        5'd5:    coef2      <= mem_rdata;
        5'd6:    coef0      <= mem_rdata;
        5'd7:    los_z_gain <= mem_rdata;
        5'd8:    coef1      <= mem_rdata;
        default: ;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Operand selection, issue stage
  // ----------------------------------------------------------------------------

  // Each stage reads only its own fields of the schedule entry.
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t issue_op;
  operation_t accumulate_op;
  operation_t result_op;
  /* verilator lint_on UNUSEDSIGNAL */

  assign issue_op      = schedule(step);
  assign accumulate_op = schedule(step - 5'd2);
  assign result_op     = schedule(step - 5'd3);

  logic signed [31:0] y_term;
  logic signed [31:0] a2_term;
  logic signed [44:0] q1_term;
  logic signed [42:0] a1_term;

  logic signed [15:0] los_sel;
  logic signed [9:0]  dp_sel;
  logic signed [9:0]  dv_sel;
  logic signed [19:0] dv_shift;
  logic signed [31:0] deviation_operand;
  logic signed [31:0] rate_operand;
  logic signed [43:0] term_sel;
  logic signed [17:0] limb_operand;
  logic signed [17:0] shift_three;

  always_comb begin
    case (issue_op.index)
      2'd1:    los_sel = los_xy[31:16];
      2'd2:    los_sel = los_z_gain[15:0];
      default: los_sel = los_xy[15:0];
    endcase
    case (issue_op.index)
      2'd1:    dp_sel = feedback[19:10];
      2'd2:    dp_sel = feedback[29:20];
      default: dp_sel = feedback[9:0];
    endcase
    case (issue_op.index)
      2'd1:    dv_sel = feedback[49:40];
      2'd2:    dv_sel = feedback[59:50];
      default: dv_sel = feedback[39:30];
    endcase
  end

  // -(dp 2^21 + dv s) stays below 2^31 in magnitude for s up to 315
  assign dv_shift          = dv_sel * $signed({1'b0, work_shift});
  assign deviation_operand = -((32'(dp_sel) <<< 21) + 32'(dv_shift));
  assign rate_operand      = -(32'(dv_sel) <<< 18);
  assign shift_three       = 18'(shift) + (18'(shift) <<< 1);

  always_comb begin
    case (issue_op.index)
      2'd1:    term_sel = 44'(signed'(load_d1));
      2'd2:    term_sel = 44'(signed'(load_d2));
      2'd3:    term_sel = 44'(signed'(load_d3));
      default: term_sel = signed'(load_d0);
    endcase
  end

  // Limbs 0 and 1 are unsigned 17-bit, the top limb is signed. d3 has two limbs.
  always_comb begin
    case (issue_op.limb)
      2'd1: begin
        if (issue_op.index == 2'd3) limb_operand = 18'(signed'(term_sel[31:17]));
        else                        limb_operand = {1'b0, term_sel[33:17]};
      end
      2'd2:    limb_operand = 18'(signed'(term_sel[43:34]));
      default: limb_operand = {1'b0, term_sel[16:0]};
    endcase
  end

  logic signed [31:0] operand_a;
  logic signed [17:0] operand_b;

  always_comb begin
    case (issue_op.a_select)
      A_C2:        operand_a = coef2;
      A_Y:         operand_a = y_term;
      A_A2:        operand_a = a2_term;
      A_DEVIATION: operand_a = deviation_operand;
      A_RATE:      operand_a = rate_operand;
      A_NEG_K:     operand_a = epoch_neg_k;
      default:     operand_a = coef3;
    endcase
    case (issue_op.b_select)
      B_SHIFT3:    operand_b = shift_three;
      B_LOS:       operand_b = 18'(los_sel);
      B_2P16:      operand_b = 18'sd65536;
      B_ONE:       operand_b = 18'sd1;
      B_LIMB:      operand_b = limb_operand;
      default:     operand_b = 18'(shift);
    endcase
  end

  // ----------------------------------------------------------------------------
  // Accumulator start value, accumulate stage
  // ----------------------------------------------------------------------------

  logic signed [34:0] coef3_six;
  logic signed [75:0] accumulate_base;

  assign coef3_six = (35'(coef3) <<< 2) + (35'(coef3) <<< 1);

  always_comb begin
    case (accumulate_op.base)
      BASE_C0:   accumulate_base = 76'(coef0) <<< 18;
      BASE_C1:   accumulate_base = 76'(coef1) <<< 16;
      BASE_A1C3: accumulate_base = 76'(signed'({a1_term, coef3[23:0]}));
      BASE_C3X6: accumulate_base = 76'(coef3_six);
      default:   accumulate_base = '0;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Rounding of each result, result stage
  // ----------------------------------------------------------------------------

  logic [2:0]         round_select;
  logic [2:0]         saturate_select;
  logic signed [44:0] round_addend;

  always_comb begin
    case (result_op.target)
      TARGET_Y,
      TARGET_A2: begin
        round_select    = ROUND_16;
        saturate_select = SATURATE_32;
      end
      TARGET_Q1: begin
        round_select    = ROUND_6;
        saturate_select = EXACT;
      end
      TARGET_A1: begin
        round_select    = ROUND_8;
        saturate_select = EXACT;
      end
      TARGET_D0: begin
        round_select    = ROUND_8;
        saturate_select = SATURATE_44;
      end
      TARGET_D1: begin
        round_select    = ROUND_24;
        saturate_select = SATURATE_40;
      end
      TARGET_D2: begin
        round_select    = ROUND_8;
        saturate_select = SATURATE_40;
      end
      TARGET_P0: begin
        round_select    = ROUND_27;
        saturate_select = EXACT;
      end
      TARGET_P3: begin
        round_select    = ROUND_23;
        saturate_select = SATURATE_40;
      end
      default: begin
        round_select    = ROUND_23;
        saturate_select = SATURATE_48;
      end
    endcase
  end

  always_comb begin
    case (result_op.addend)
      ADD_C2:      round_addend = 45'(coef2);
      ADD_C1:      round_addend = 45'(coef1);
      ADD_Q1:      round_addend = q1_term;
      ADD_C3_HIGH: round_addend = 45'(signed'(coef3[31:24]));
      default:     round_addend = '0;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Multiply-accumulate
  // ----------------------------------------------------------------------------

  logic [47:0] result;

  epoch_mac u_mac (
    .clk              (engine_clk),
    .rst_n            (rst_n),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .accumulate_valid (accumulate_op.valid),
    .accumulate_first (accumulate_op.base != BASE_ACC),
    .accumulate_shift (accumulate_op.shift),
    .accumulate_base  (accumulate_base),
    .round_select     (round_select),
    .round_addend     (round_addend),
    .saturate_select  (saturate_select),
    .result           (result)
  );

  // ----------------------------------------------------------------------------
  // Intermediate results
  // ----------------------------------------------------------------------------

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_term  <= 32'sd0;
      a2_term <= 32'sd0;
      q1_term <= 45'sd0;
      a1_term <= 43'sd0;
    end else begin
      case (result_op.target)
        TARGET_Y:  y_term  <= result[31:0];
        TARGET_A2: a2_term <= result[31:0];
        TARGET_Q1: q1_term <= result[44:0];
        TARGET_A1: a1_term <= result[42:0];
        default: ;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Holding register
  // ----------------------------------------------------------------------------

  logic [31:0] coef3_six_sat;

  assign coef3_six_sat = (coef3_six[34:31] == {4{coef3_six[34]}}) ? coef3_six[31:0]
                       : (coef3_six[34] ? 32'h8000_0000 : 32'h7fff_ffff);

  // Nothing is written here before step 15, because the previous channel's load
  // falls in this channel's first 15 steps and reads these registers.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_chan  <= 4'd0;
      load_frame <= 32'd0;
      load_d0    <= 44'd0;
      load_d1    <= 40'd0;
      load_d2    <= 40'd0;
      load_d3    <= 32'd0;
      load_p0    <= 32'd0;
      load_p1    <= 48'd0;
      load_p2    <= 48'd0;
      load_p3    <= 40'd0;
      load_gain  <= 16'd0;
    end else begin
      if (step == 5'd15) begin
        load_chan  <= work_chan;
        load_frame <= next_frame - 32'(FRAMES);
        load_d3    <= coef3_six_sat;
        load_gain  <= los_z_gain[31:16];
      end

      case (result_op.target)
        TARGET_D0: load_d0 <= result[43:0];
        TARGET_D1: load_d1 <= result[39:0];
        TARGET_D2: load_d2 <= result[39:0];
        TARGET_P0: load_p0 <= result[31:0];
        TARGET_P1: load_p1 <= result[47:0];
        TARGET_P2: load_p2 <= result[47:0];
        TARGET_P3: load_p3 <= result[39:0];
        default: ;
      endcase

      if (result_op.target == TARGET_P2) begin
        load_valid <= 1'b1;
      end else if (load_done) begin
        load_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (channel_start) begin
        assert (step == 5'd0);
      end
      if (step >= 5'd3 && step <= 5'd8) begin
        assert (mem_rvalid);
      end
      if (step == 5'd15) begin
        assert (!load_valid);
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
