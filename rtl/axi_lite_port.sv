// ----------------------------------------------------------------------------
// axi_lite_port.sv : AXI4-Lite slave channels, one transaction
// ----------------------------------------------------------------------------

module axi_lite_port (
  input  logic        axi_clk,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Bridge
  input  logic        core_active,
  input  logic        accept_allowed,
  output logic        capture,
  output logic        capture_write,
  output logic [11:2] capture_addr,
  output logic [31:0] capture_wdata,
  output logic [3:0]  capture_wstrb,
  input  logic        respond,
  input  logic        respond_error,
  input  logic [31:0] respond_data,
  output logic        response_taken
);

  logic write_ready;
  logic read_ready;
  logic serving_write;
  logic write_waiting;
  logic accept_write;
  logic accept_read;
  logic unused_byte_offset;

  // Byte offsets are ignored
  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Acceptance, a complete write goes before a waiting read
  // The ready flags rise one cycle after the valids are seen and stay high for exactly one cycle, so each
  // handshake completes once while the valids are held.
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign accept_write  = accept_allowed && !write_ready && !read_ready && write_waiting;
  assign accept_read   = accept_allowed && !write_ready && !read_ready && !write_waiting && s_axi_arvalid;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      read_ready    <= 1'b0;
      serving_write <= 1'b0;
    end else begin
      write_ready <= accept_write;
      read_ready  <= accept_read;
      if (capture) begin
        serving_write <= write_ready;
      end
    end
  end

  // The AXI side's view of the core reset falls with rst_n, so the ready flags and the capture fall at once when the
  // core reset asserts, and no AW, W or AR is taken while it lasts. A ready flag that was high then clears at the
  // next edge, and the request waiting behind it is accepted again once the core is seen out of reset.
  assign s_axi_awready = write_ready && core_active;
  assign s_axi_wready  = write_ready && core_active;
  assign s_axi_arready = read_ready && core_active;

  // Capture into the bridge's holding registers
  assign capture       = (write_ready || read_ready) && core_active;
  assign capture_write = write_ready;
  assign capture_addr  = write_ready ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
  assign capture_wdata = s_axi_wdata;
  assign capture_wstrb = s_axi_wstrb;

  // Responses
  // Only OKAY (0) and SLVERR (2) are answered, so the low response bit is tied low.
  logic write_error;
  logic read_error;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      write_error  <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error   <= 1'b0;
      s_axi_rdata  <= 32'd0;
    end else begin
      if (respond && serving_write) begin
        s_axi_bvalid <= 1'b1;
        write_error  <= respond_error;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (respond && !serving_write) begin
        s_axi_rvalid <= 1'b1;
        read_error   <= respond_error;
        s_axi_rdata  <= respond_error ? 32'd0 : respond_data;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  assign response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

endmodule
