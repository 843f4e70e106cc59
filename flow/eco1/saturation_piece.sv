// ----------------------------------------------------------------------------
// saturation_piece.sv : revision 2 logic spliced into the released layout
// ----------------------------------------------------------------------------

// The inputs are nets of the released netlist. Some adder bits exist there only inverted, so the masks give the
// polarity of each tapped total bit.
module saturation_piece #(
  parameter logic [6:0] TOTAL_I_INVERTED = 7'd0,
  parameter logic [6:0] TOTAL_Q_INVERTED = 7'd0
) (
  input  logic        clk,
  input  logic        clk_pipe,
  input  logic        rst_n,

  // Sum, S8
  input  logic [6:0]  total_i_top,
  input  logic [6:0]  total_q_top,
  input  logic        valid_s7,
  input  logic        last_s7,

  // Register access
  input  logic [1:0]  state,
  input  logic        request_sync,
  input  logic        axi_active,
  input  logic        hold_write,
  input  logic [11:2] hold_addr,
  input  logic [1:0]  hold_wstrb,
  input  logic        hold_wdata_12,

  // Read data of the release, and the merged read data
  input  logic [15:0] read_value,
  output logic [15:0] read_next
);

  // ==========================================================================
  // Clamp status
  // ==========================================================================

  // A rounded sum lies outside -32,768 to 32,767 exactly when total[29:23] are not all equal.
  logic [6:0] top_i;
  logic [6:0] top_q;
  logic       saturated;
  logic       saturated_s8;

  assign top_i     = total_i_top ^ TOTAL_I_INVERTED;
  assign top_q     = total_q_top ^ TOTAL_Q_INVERTED;
  assign saturated = ((top_i != 7'h00) && (top_i != 7'h7F)) || ((top_q != 7'h00) && (top_q != 7'h7F));

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      saturated_s8 <= 1'b0;
    end else begin
      saturated_s8 <= valid_s7 && last_s7 && saturated;
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  localparam logic [1:0] STATE_IDLE       = 2'd0;
  localparam logic [3:0] OFFSET_STATUS    = 4'h1;
  localparam logic [3:0] OFFSET_CONFIG    = 4'hD;
  localparam logic [3:0] OFFSET_SAT_COUNT = 4'hE;

  logic       register_access;
  logic [3:0] offset;
  logic       status_read;
  logic       config_read;
  logic       count_read;
  logic       status_clear;
  logic       count_clear;

  assign register_access = (state == STATE_IDLE) && request_sync && axi_active && (hold_addr[11:6] == 6'd0);
  assign offset          = hold_addr[5:2];
  assign status_read     = register_access && !hold_write && (offset == OFFSET_STATUS);
  assign config_read     = register_access && !hold_write && (offset == OFFSET_CONFIG);
  assign count_read      = register_access && !hold_write && (offset == OFFSET_SAT_COUNT);
  assign status_clear    = register_access && hold_write && (offset == OFFSET_STATUS) && hold_wstrb[1] && hold_wdata_12;
  assign count_clear     = register_access && hold_write && (offset == OFFSET_SAT_COUNT) && (hold_wstrb[0] || hold_wstrb[1]);

  // ==========================================================================
  // Flag and count
  // ==========================================================================

  logic        saturated_flag;
  logic [15:0] sat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_flag <= 1'b0;
      sat_count      <= 16'd0;
    end else begin
      saturated_flag <= saturated_s8 || (saturated_flag && !status_clear);
      if (count_clear) begin
        sat_count <= {15'd0, saturated_s8};
      end else if (saturated_s8 && (sat_count != 16'hFFFF)) begin
        sat_count <= sat_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The released read mux gives 0 at offset 0x038 and in STATUS [12], and version 1 in CONFIG.
  always_comb begin
    read_next = read_value | (count_read ? sat_count : 16'd0);
    if (status_read && saturated_flag) begin
      read_next[12] = 1'b1;
    end
    if (config_read) begin
      read_next[1:0] = 2'b10;
    end
  end

endmodule
