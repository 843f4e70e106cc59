// ----------------------------------------------------------------------------
// stepper_miter.sv : revision 3 stepper against the isolated stepper
// ----------------------------------------------------------------------------

module stepper_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        valid_s0,
  input logic [3:0]  chan_s0,
  input logic [31:0] frame_s0,
  input logic [15:0] miss_thresh,
  input logic        load_valid,
  input logic [3:0]  load_chan,
  input logic [31:0] load_frame,
  input logic [43:0] load_d0,
  input logic [39:0] load_d1,
  input logic [39:0] load_d2,
  input logic [31:0] load_d3,
  input logic [31:0] load_p0,
  input logic [47:0] load_p1,
  input logic [47:0] load_p2,
  input logic [39:0] load_p3,
  input logic [15:0] load_gain
);

  localparam int CHANNELS = 12;

  // --------------------------------------------------------------------------
  // Twins
  // --------------------------------------------------------------------------

  logic                load_done_revision3;
  logic                load_done_isolated;
  logic [CHANNELS-1:0] miss_set_revision3;
  logic [CHANNELS-1:0] miss_set_isolated;
  logic [CHANNELS-1:0] loaded_revision3;
  logic [CHANNELS-1:0] loaded_isolated;
  logic [43:0]         slot_delay_revision3;
  logic [43:0]         slot_delay_isolated;
  logic [31:0]         slot_phase_revision3;
  logic [31:0]         slot_phase_isolated;
  logic [15:0]         slot_gain_revision3;
  logic [15:0]         slot_gain_isolated;

  trajectory_stepper #(
    .CHANNELS (CHANNELS)
  ) stepper_revision3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .valid_s0    (valid_s0),
    .chan_s0     (chan_s0),
    .frame_s0    (frame_s0),
    .miss_thresh (miss_thresh),
    .load_valid  (load_valid),
    .load_chan   (load_chan),
    .load_frame  (load_frame),
    .load_d0     (load_d0),
    .load_d1     (load_d1),
    .load_d2     (load_d2),
    .load_d3     (load_d3),
    .load_p0     (load_p0),
    .load_p1     (load_p1),
    .load_p2     (load_p2),
    .load_p3     (load_p3),
    .load_gain   (load_gain),
    .load_done   (load_done_revision3),
    .miss_set    (miss_set_revision3),
    .loaded      (loaded_revision3),
    .slot_delay  (slot_delay_revision3),
    .slot_phase  (slot_phase_revision3),
    .slot_gain   (slot_gain_revision3)
  );

  trajectory_stepper #(
    .CHANNELS (CHANNELS)
  ) stepper_isolated (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .valid_s0    (valid_s0),
    .chan_s0     (chan_s0),
    .frame_s0    (frame_s0),
    .miss_thresh (miss_thresh),
    .load_valid  (load_valid),
    .load_chan   (load_chan),
    .load_frame  (load_frame),
    .load_d0     (load_d0),
    .load_d1     (load_d1),
    .load_d2     (load_d2),
    .load_d3     (load_d3),
    .load_p0     (load_p0),
    .load_p1     (load_p1),
    .load_p2     (load_p2),
    .load_p3     (load_p3),
    .load_gain   (load_gain),
    .load_done   (load_done_isolated),
    .miss_set    (miss_set_isolated),
    .loaded      (loaded_isolated),
    .slot_delay  (slot_delay_isolated),
    .slot_phase  (slot_phase_isolated),
    .slot_gain   (slot_gain_isolated)
  );

  // --------------------------------------------------------------------------
  // Reset start
  // --------------------------------------------------------------------------

  // rst_n is held low up to the first clock edge and is free after it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Channel range
  // --------------------------------------------------------------------------

  // The frame sequencer counts chan_s0 from 0 to CHANNELS - 1. A larger index reads past the banks, where the
  // value of each twin is undefined.
  always_comb begin
    assume (chan_s0 < 4'(CHANNELS));
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (load_done_revision3 == load_done_isolated);
    assert (miss_set_revision3 == miss_set_isolated);
    assert (loaded_revision3 == loaded_isolated);
    assert (slot_delay_revision3 == slot_delay_isolated);
    assert (slot_phase_revision3 == slot_phase_isolated);
    assert (slot_gain_revision3 == slot_gain_isolated);
  end

  // --------------------------------------------------------------------------
  // Bank registers
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < CHANNELS; c++) begin : g_twin
    always_comb begin
      assert (stepper_revision3.g_bank[c].d0 == stepper_isolated.g_bank[c].d0);
      assert (stepper_revision3.g_bank[c].d1 == stepper_isolated.g_bank[c].d1);
      assert (stepper_revision3.g_bank[c].d2 == stepper_isolated.g_bank[c].d2);
      assert (stepper_revision3.g_bank[c].d3 == stepper_isolated.g_bank[c].d3);
      assert (stepper_revision3.g_bank[c].p0 == stepper_isolated.g_bank[c].p0);
      assert (stepper_revision3.g_bank[c].p1 == stepper_isolated.g_bank[c].p1);
      assert (stepper_revision3.g_bank[c].p2 == stepper_isolated.g_bank[c].p2);
      assert (stepper_revision3.g_bank[c].p3 == stepper_isolated.g_bank[c].p3);
      assert (stepper_revision3.g_bank[c].gain == stepper_isolated.g_bank[c].gain);
      assert (stepper_revision3.g_bank[c].done == stepper_isolated.g_bank[c].done);
    end
  end

endmodule

// The two steppers share the module name, so each instance takes it from its own library.
config stepper_equivalence;
  design work.stepper_miter;
  instance stepper_miter.stepper_revision3 liblist revision3 cells;
  instance stepper_miter.stepper_isolated  liblist isolated cells;
endconfig
