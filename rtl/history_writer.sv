// ----------------------------------------------------------------------------
// history_writer.sv : sample skid buffer, write counts and lead limit
// ----------------------------------------------------------------------------

module history_writer #(
  parameter int CHANNELS = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  smp_valid,
  input  logic [15:0]           smp_data,
  input  logic [3:0]            smp_chan,
  output logic                  smp_ready,
  input  logic [CHANNELS-1:0]   chan_enable,
  input  logic                  valid_s0,
  input  logic [3:0]            chan_s0,
  output logic [3:0]            wr_en,
  output logic [7:0]            wr_addr,
  output logic [15:0]           wr_data,
  output logic [CHANNELS*9-1:0] write_lead,
  output logic                  lead_ok,
  output logic                  bad_channel_set
);

  localparam int INDEX = $clog2(CHANNELS);

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [15:0] head_data;
  logic [3:0]  head_chan;
  logic        skid_valid;
  logic [15:0] skid_data;
  logic [3:0]  skid_chan;
  logic        take;
  logic        consume;
  logic        head_free;
  logic        skid_next;

  assign take      = smp_valid & smp_ready;
  assign head_free = ~head_valid | consume;
  assign skid_next = head_free ? 1'b0 : (skid_valid | take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      smp_ready  <= 1'b0;
    end else begin
      head_valid <= head_free ? (skid_valid | take) : 1'b1;
      skid_valid <= skid_next;
      smp_ready  <= ~skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : smp_data;
      head_chan <= skid_valid ? skid_chan : smp_chan;
    end
    if (~skid_valid) begin
      skid_data <= smp_data;
      skid_chan <= smp_chan;
    end
  end

  // --------------------------------------------------------------------------
  // Lead of each channel
  // --------------------------------------------------------------------------

  // lead[c] is w_c - r_c: samples written minus slots read. Both counts wrap at 2^32 like the frame count, so the
  // difference is exact while a channel's stream lags by less than 2^31 frames.
  logic [31:0]         lead [CHANNELS];
  logic [5:0]          row  [CHANNELS];
  logic [CHANNELS-1:0] room;
  logic [CHANNELS-1:0] ready;
  logic                head_bad;
  logic                head_room;
  logic                write;
  logic [CHANNELS-1:0] passed_mask;

  assign head_bad  = {1'b0, head_chan} >= 5'(CHANNELS);
  assign head_room = room[head_chan[INDEX-1:0]];
  assign write     = head_valid & ~head_bad & head_room;
  assign consume   = head_valid & (head_bad | head_room);

  // channels whose slot of the current frame has passed
  assign passed_mask = valid_s0 ? (CHANNELS'(1) << chan_s0) - CHANNELS'(1) : '0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        written;
    logic        passed;
    logic        need_four;
    logic [31:0] step;

    assign written = write & (head_chan == 4'(c));
    assign passed  = valid_s0 & (chan_s0 == 4'(c));
    assign step    = {{31{passed & ~written}}, passed ^ written};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lead[c] <= 32'd0;
        row[c]  <= 6'd0;
      end else begin
        lead[c] <= lead[c] + step;
        if (written) begin
          row[c] <= row[c] + 6'd1;
        end
      end
    end

    // lead limit w_c < r_c + 4
    assign room[c] = $signed(lead[c]) < 32'sd4;

    // A frame may start when w_c >= frame_next + 3. Inside a frame r_c lags frame_next by one until the channel's
    // slot has passed, so such a channel needs a lead of 4.
    assign need_four = valid_s0 & ~passed_mask[c];
    assign ready[c]  = ~chan_enable[c] | ($signed(lead[c]) >= (need_four ? 32'sd4 : 32'sd3));

    // clamped lead for the window check
    assign write_lead[9*c +: 9] = ($signed(lead[c]) < -32'sd255) ? -9'sd255 : lead[c][8:0];
  end

  assign lead_ok = &ready;

  // --------------------------------------------------------------------------
  // Port A of the banks
  // --------------------------------------------------------------------------

  logic [5:0] head_row;

  assign head_row        = row[head_chan[INDEX-1:0]];
  assign wr_addr         = {head_chan, head_row[5:2]};
  assign wr_data         = head_data;
  assign bad_channel_set = head_valid & head_bad;

  for (genvar j = 0; j < 4; j++) begin : g_bank
    assign wr_en[j] = write & (head_row[1:0] == 2'(j));
  end

endmodule
