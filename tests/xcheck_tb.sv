// ----------------------------------------------------------------------------
// xcheck_tb.sv : unknown control outputs after both resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD   = 7.299;
  localparam real AXI_PERIOD   = 14.598;
  localparam real AXI_PHASE    = 3.1;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES   = 800;
  localparam int  AXI_TIMEOUT  = 200;
  localparam int  CONTROLS     = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        smp_valid;
  logic [15:0] smp_data;
  logic [3:0]  smp_chan;
  logic        smp_ready;
  logic        fb_valid;
  logic [63:0] fb_data;
  logic        fb_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  rre dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(AXI_PHASE);
    forever #(AXI_PERIOD / 2) axi_clk = !axi_clk;
  end

  // ==========================================================================
  // Unknown monitors
  // ==========================================================================

  string names [CONTROLS] = '{"smp_ready", "fb_ready", "out_valid", "s_axi_awready", "s_axi_wready",
                              "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  int    unknown [CONTROLS];
  int    first [CONTROLS];
  int    bresp_unknown;
  int    rresp_unknown;
  int    bresp_seen;
  int    rresp_seen;
  int    core_samples;
  int    axi_samples;
  bit    checking;

  function automatic void note(int index, logic value, int cycle);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[index] == 0) first[index] = cycle;
      unknown[index]++;
    end
  endfunction

  // Both domains are sampled at their falling edges, half a cycle after the flops that drive the outputs.
  always @(negedge clk) begin
    if (checking) begin
      note(0, smp_ready, core_samples);
      note(1, fb_ready,  core_samples);
      note(2, out_valid, core_samples);
      core_samples++;
    end
  end

  always @(negedge axi_clk) begin
    if (checking) begin
      note(3, s_axi_awready, axi_samples);
      note(4, s_axi_wready,  axi_samples);
      note(5, s_axi_bvalid,  axi_samples);
      note(6, s_axi_arready, axi_samples);
      note(7, s_axi_rvalid,  axi_samples);
      if (s_axi_bvalid === 1'b1) begin
        bresp_seen++;
        if ($isunknown(s_axi_bresp)) bresp_unknown++;
      end
      if (s_axi_rvalid === 1'b1) begin
        rresp_seen++;
        if ($isunknown(s_axi_rresp)) rresp_unknown++;
      end
      axi_samples++;
    end
  end

  // ==========================================================================
  // AXI accesses
  // ==========================================================================

  int writes_done;
  int reads_done;
  int timeouts;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_clk);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      timeouts++;
      return;
    end
    s_axi_bready = 1'b1;
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
    writes_done++;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;
    @(negedge axi_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_clk);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      timeouts++;
      return;
    end
    s_axi_rready = 1'b1;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    reads_done++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int failed;

    checking      = 1'b0;
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    smp_valid     = 1'b0;
    smp_data      = '0;
    smp_chan      = '0;
    fb_valid      = 1'b0;
    fb_data       = '0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first[index]   = -1;
    end

    // Both resets for their minimum length, released apart from either clock edge
    repeat (RESET_CYCLES) @(posedge axi_clk);
    #(AXI_PERIOD / 4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    checking  = 1'b1;

    // Idle, then a register write and read, a parameter memory write and read, and idle
    repeat (40) @(posedge axi_clk);
    axi_write(12'h008, 32'h0000_00FF);
    axi_read(12'h008);
    axi_read(12'h034);
    axi_write(12'h400, 32'h1234_5678);
    axi_read(12'h400);
    axi_read(12'h040);
    while (core_samples < RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    // Verdict
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("output %s unknown %0d first %0d", names[index], unknown[index], first[index]);
      if (unknown[index] != 0) failed++;
    end
    $display("response s_axi_bresp seen %0d unknown %0d", bresp_seen, bresp_unknown);
    $display("response s_axi_rresp seen %0d unknown %0d", rresp_seen, rresp_unknown);
    $display("samples core %0d axi %0d writes %0d reads %0d timeouts %0d", core_samples, axi_samples, writes_done,
             reads_done, timeouts);
    if (bresp_unknown != 0 || rresp_unknown != 0) failed++;
    if (bresp_seen == 0 || rresp_seen == 0 || timeouts != 0) failed++;
    if (failed == 0) $display("XCHECK PASS");
    else             $display("XCHECK FAIL");
    $finish;
  end

endmodule
