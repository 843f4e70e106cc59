// ----------------------------------------------------------------------------
// param_memory.sv : parameter memory port arbiter and pin registers
// ----------------------------------------------------------------------------

module param_memory (
  input  logic        clk,
  input  logic        rst_n_sync,

  // Epoch engine, reads only
  input  logic        mem_req,
  input  logic [7:0]  mem_addr,
  output logic [31:0] mem_rdata,
  output logic        mem_rvalid,

  // Register access
  input  logic        pm_req,
  input  logic        pm_write,
  input  logic [7:0]  pm_addr,
  input  logic [31:0] pm_wdata,
  input  logic [3:0]  pm_wstrb,
  output logic        pm_done,
  output logic [31:0] pm_rdata
);

  logic        engine_grant;
  logic        access_grant;
  logic        access_issued;
  logic        engine_issued;

  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [7:0]  sram_address;
  logic [31:0] sram_data;
  logic [3:0]  sram_strobe;
  logic [31:0] sram_read_data;

  // Arbitration
  assign engine_grant = mem_req;
  assign access_grant = pm_req && !mem_req && !access_issued && !pm_done;

  // Pin registers
  // Every flop here takes the reset synchronously. An asynchronous clear could move the address or enables of a
  // write inside the macro's setup window and corrupt an unrelated word.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_read    <= 1'b0;
      sram_address <= 8'd0;
      sram_data    <= 32'd0;
      sram_strobe  <= 4'd0;
    end else begin
      sram_enable  <= engine_grant || access_grant;
      sram_write   <= access_grant && pm_write;
      sram_read    <= engine_grant || (access_grant && !pm_write);
      sram_address <= access_grant ? pm_addr : mem_addr;
      sram_strobe  <= (access_grant && pm_write) ? pm_wstrb : 4'd0;
      if (access_grant && pm_write) begin
        sram_data <= pm_wdata;
      end
    end
  end

  // Completion tracking
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      engine_issued <= 1'b0;
      mem_rvalid    <= 1'b0;
      access_issued <= 1'b0;
      pm_done       <= 1'b0;
    end else begin
      engine_issued <= engine_grant;
      mem_rvalid    <= engine_issued;
      access_issued <= access_grant;
      pm_done       <= access_issued;
    end
  end

  param_sram u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .read_enable  (sram_read),
    .address      (sram_address),
    .write_data   (sram_data),
    .byte_enable  (sram_strobe),
    .read_data    (sram_read_data)
  );

  assign mem_rdata = sram_read_data;
  assign pm_rdata  = sram_read_data;

endmodule
