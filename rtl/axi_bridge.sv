// ----------------------------------------------------------------------------
// axi_bridge.sv : AXI half of the request handshake
// ----------------------------------------------------------------------------

module axi_bridge (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_active,

  // Port
  input  logic        capture,
  input  logic        capture_write,
  input  logic [11:2] capture_addr,
  input  logic [31:0] capture_wdata,
  input  logic [3:0]  capture_wstrb,
  output logic        accept_allowed,
  output logic        respond,
  output logic        respond_error,
  output logic [31:0] respond_data,
  input  logic        response_taken,

  // Core side
  output logic        request,
  output logic        hold_write,
  output logic [11:2] hold_addr,
  output logic [31:0] hold_wdata,
  output logic [3:0]  hold_wstrb,
  input  logic        acknowledge,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_seen;
  logic   hold_clk;

  // Acknowledge synchronizer
  // It resets to high, so after an AXI reset nothing is accepted until the core's acknowledge is seen low.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (axi_clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Holding registers
  // No reset: they change only at a capture, and the core reads them only while the request is high.
  clock_gate u_hold_gate (
    .clk_in      (axi_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= capture_write;
    hold_addr  <= capture_addr;
    hold_wdata <= capture_wdata;
    hold_wstrb <= capture_wstrb;
  end

  // Core reset state
  // core_active falls at once when the core reset asserts, between axi_clk edges. The transaction state reads it
  // through one more register, so that its flops all see the core reset at the same edge.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_seen <= 1'b0;
    end else begin
      core_seen <= core_active;
    end
  end

  // Transaction state
  // The port captures only while the core is seen out of reset, so every capture becomes a request. A request
  // that the core has not answered when its reset asserts is answered SLVERR.
  assign accept_allowed = (state == STATE_IDLE) && core_active && !acknowledge_sync;
  assign respond        = (state == STATE_WAIT) && (acknowledge_sync || !core_seen);
  assign respond_error  = !core_seen;
  assign respond_data   = core_read_data;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= STATE_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (capture) begin
            request <= 1'b1;
            state   <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (respond) begin
            state <= STATE_RESPOND;
          end
          if (!core_seen) begin
            request <= 1'b0;
          end
        end

        // The request also falls when the core enters reset, so the core never repeats a completed access.
        STATE_RESPOND: begin
          if (response_taken || !core_seen) begin
            request <= 1'b0;
          end
          if (response_taken) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state   <= STATE_IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

endmodule
