// ----------------------------------------------------------------------------
// scan_flush_tb.sv : scan shift flush of the rre netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  SCAN_CHAINS = 10;
  localparam real PERIOD      = 40.0;
  localparam real AXI_PHASE   = 13.0;
  localparam int  SPARE       = 100;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                   clk;
  logic                   axi_clk;
  logic                   rst_n;
  logic                   axi_rst_n;
  logic                   smp_valid;
  logic [15:0]            smp_data;
  logic [3:0]             smp_chan;
  logic                   smp_ready;
  logic                   fb_valid;
  logic [63:0]            fb_data;
  logic                   fb_ready;
  logic                   out_valid;
  logic [31:0]            out_data;
  logic [11:0]            s_axi_awaddr;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [11:0]            s_axi_araddr;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rre dut (.*);

  // ==========================================================================
  // Chain table
  // ==========================================================================

  // Each line of the table gives a chain's length, clock domain (0 clk, 1 axi_clk) and inversion.
  int length   [SCAN_CHAINS];
  int domain   [SCAN_CHAINS];
  int invert   [SCAN_CHAINS];
  int errors   [SCAN_CHAINS];
  int first    [SCAN_CHAINS];
  int unknowns [SCAN_CHAINS];
  int cycles;

  initial begin
    string path;
    int    file;
    int    count;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FLUSH ERROR no +chains table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FLUSH ERROR cannot open %s", path);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      count = $fscanf(file, "%d %d %d\n", length[chain], domain[chain], invert[chain]);
      if (count != 3) begin
        $display("SCAN FLUSH ERROR chain table line %0d does not parse", chain + 1);
        $finish;
      end
      errors[chain]   = 0;
      unknowns[chain] = 0;
      first[chain]    = -1;
      if (length[chain] + SPARE > cycles) cycles = length[chain] + SPARE;
    end
    $fclose(file);
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // 0011 repeated, with its phase set by the chain and one bit flipped at a cycle of the chain's own as a marker, so
  // that a wrong length, a swapped output or a lost bit all change the bits seen.
  function automatic logic pattern(int chain, int cycle);
    logic bit_value;
    bit_value = ((cycle + chain) >> 1) & 1;
    if (cycle == 7 + 5 * chain) bit_value = !bit_value;
    return bit_value;
  endfunction

  // ==========================================================================
  // Clocks and static inputs
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(AXI_PHASE);
    forever #(PERIOD / 2) axi_clk = !axi_clk;
  end

  initial begin
    rst_n         = 1'b1;
    axi_rst_n     = 1'b1;
    scan_en       = 1'b1;
    scan_mode     = 1'b1;
    scan_in       = 'x;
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
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each domain samples its outputs and sets its inputs at the falling edge, so the bit seen after rising edge k is
  // the one set before rising edge k - length + 1.
  task automatic shift_domain(input int which);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (which == 0) @(negedge clk);
      else            @(negedge axi_clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (domain[chain] != which) continue;
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - length[chain]) ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (first[chain] < 0) first[chain] = cycle;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknowns[chain]++;
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end
  endtask

  initial begin
    int failed;

    #1;
    fork
      shift_domain(0);
      shift_domain(1);
    join

    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d length %0d domain %0d shifted %0d errors %0d unknown %0d first_error %0d",
               chain, length[chain], domain[chain], cycles, errors[chain], unknowns[chain], first[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (failed == 0) $display("SCAN FLUSH PASS");
    else             $display("SCAN FLUSH FAIL %0d chains", failed);
    $finish;
  end

endmodule
