// ----------------------------------------------------------------------------
// frame_sequencer.sv : channel slot, frame count and frame start
// ----------------------------------------------------------------------------

module frame_sequencer #(
  parameter int CHANNELS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        lead_ok,
  output logic        valid_s0,
  output logic [3:0]  chan_s0,
  output logic [31:0] frame_s0,
  output logic        frame_start_s0,
  output logic        last_s0,
  output logic [31:0] frame_next,
  output logic        running
);

  localparam logic [3:0] BEFORE_LAST = 4'(CHANNELS - 2);

  logic boundary;
  logic start;
  logic advance;
  logic started;

  // A frame starts only at a frame boundary, so the current frame always completes.
  assign boundary = ~valid_s0 | last_s0;
  assign start    = boundary & enable & lead_ok;
  assign advance  = valid_s0 & ~last_s0;

  // Slot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s0       <= 1'b0;
      chan_s0        <= 4'd0;
      frame_s0       <= 32'd0;
      frame_start_s0 <= 1'b0;
      last_s0        <= 1'b0;
      frame_next     <= 32'd0;
      started        <= 1'b0;
    end else if (start) begin
      valid_s0       <= 1'b1;
      chan_s0        <= 4'd0;
      frame_s0       <= frame_next;
      frame_start_s0 <= 1'b1;
      last_s0        <= 1'b0;
      frame_next     <= frame_next + 32'd1;
      started        <= 1'b1;
    end else if (advance) begin
      chan_s0        <= chan_s0 + 4'd1;
      frame_start_s0 <= 1'b0;
      last_s0        <= chan_s0 == BEFORE_LAST;
    end else begin
      valid_s0       <= 1'b0;
      frame_start_s0 <= 1'b0;
      last_s0        <= 1'b0;
    end
  end

  assign running = started & enable;

endmodule
