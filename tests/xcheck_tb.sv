// ----------------------------------------------------------------------------
// xcheck_tb.sv : unknown outputs and refused transfers through resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD     = 7.299;
  localparam real AXI_PERIOD     = 14.598;
  localparam real AXI_PHASE      = 3.1;
  localparam real RESET_LENGTH   = 8 * AXI_PERIOD;
  localparam int  CHANNELS       = 8;
  localparam int  SYNC_EDGES     = 2;
  localparam int  SETTLE_EDGES   = 2;
  localparam int  AXI_TIMEOUT    = 400;
  localparam int  ACCESS_WINDOW  = 8;
  localparam int  KINDS          = 5;
  localparam int  OFFSETS        = 20;
  localparam int  RECOVER_CYCLES = 160;
  localparam int  TAIL_CYCLES    = 400;
  localparam real WATCHDOG       = 2.0e6;
  localparam int  OUTPUTS        = 10;
  localparam int  RESPONSES      = 3;
  localparam int  PORTS          = 5;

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

  initial begin
    if ($test$plusargs("xcheck_trace")) begin
      $dumpfile("xcheck.vcd");
      $dumpvars(0, xcheck_tb);
    end
  end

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
  // Reset state of each domain
  // ==========================================================================

  // The logic of a domain is in reset from the fall of its pin until the second rising edge of its clock after the
  // pin rises, where the reset synchronizer lets go. Its reset has acted once its clock has risen twice with the pin
  // low, which also clears the flops that take the reset synchronously.
  int core_edges     = 0;
  int axi_edges      = 0;
  int core_low_edges = 0;
  int axi_low_edges  = 0;

  function automatic bit core_in_reset();
    return rst_n !== 1'b1 || core_edges < SYNC_EDGES;
  endfunction

  function automatic bit axi_in_reset();
    return axi_rst_n !== 1'b1 || axi_edges < SYNC_EDGES;
  endfunction

  function automatic bit core_acted();
    return core_low_edges >= SETTLE_EDGES;
  endfunction

  function automatic bit axi_acted();
    return axi_low_edges >= SETTLE_EDGES;
  endfunction

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  // Every output is sampled at the falling edge of its clock, half a cycle after the flop that drives it. While its
  // domain is in reset it must hold its reset value, which is 0 for every port, and otherwise it must be known.
  string    output_names [OUTPUTS] = '{"smp_ready", "fb_ready", "out_valid", "s_axi_awready", "s_axi_wready",
                                       "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "out_data",
                                       "scan_out"};
  int       output_unknown [OUTPUTS];
  realtime  output_first [OUTPUTS];
  int       output_held [OUTPUTS];
  int       output_wrong [OUTPUTS];
  realtime  output_wrong_first [OUTPUTS];

  string    response_names [RESPONSES] = '{"s_axi_bresp", "s_axi_rresp", "s_axi_rdata"};
  int       response_seen [RESPONSES];
  int       response_unknown [RESPONSES];
  realtime  response_first [RESPONSES];
  int       response_held [RESPONSES];
  int       response_wrong [RESPONSES];

  int       core_samples;
  int       axi_samples;
  int       frames;

  function automatic void trace(input string name, input string what);
    $display("trace %s %s at %0.3f ns rst_n %b axi_rst_n %b smp %b%b fb %b%b aw %b%b w %b%b b %b%b ar %b%b r %b%b",
             name, what, $realtime, rst_n, axi_rst_n, smp_valid, smp_ready, fb_valid, fb_ready, s_axi_awvalid,
             s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready,
             s_axi_rvalid, s_axi_rready);
  endfunction

  function automatic void watch(input int index, input logic [31:0] value, input bit in_reset);
    if (in_reset) begin
      output_held[index]++;
      if (value !== '0) begin
        if (output_wrong[index] == 0) begin
          output_wrong_first[index] = $realtime;
          trace(output_names[index], "off its reset value");
        end
        output_wrong[index]++;
      end
    end else if ($isunknown(value)) begin
      if (output_unknown[index] == 0) begin
        output_first[index] = $realtime;
        trace(output_names[index], "unknown");
      end
      output_unknown[index]++;
    end
  endfunction

  function automatic void watch_response(input int index, input logic valid, input logic [31:0] value,
                                         input bit in_reset);
    if (in_reset) begin
      response_held[index]++;
      if (value !== '0) response_wrong[index]++;
    end else if (valid === 1'b1) begin
      response_seen[index]++;
      if ($isunknown(value)) begin
        if (response_unknown[index] == 0) begin
          response_first[index] = $realtime;
          trace(response_names[index], "unknown");
        end
        response_unknown[index]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_acted()) begin
      watch(0, 32'(smp_ready), core_in_reset());
      watch(1, 32'(fb_ready),  core_in_reset());
      watch(2, 32'(out_valid), core_in_reset());
      watch(8, out_data,       core_in_reset());
      watch(9, 32'(scan_out),  core_in_reset());
      if (out_valid === 1'b1) frames++;
      core_samples++;
    end
  end

  always @(negedge axi_clk) begin
    if (axi_acted()) begin
      watch(3, 32'(s_axi_awready), axi_in_reset());
      watch(4, 32'(s_axi_wready),  axi_in_reset());
      watch(5, 32'(s_axi_bvalid),  axi_in_reset());
      watch(6, 32'(s_axi_arready), axi_in_reset());
      watch(7, 32'(s_axi_rvalid),  axi_in_reset());
      watch_response(0, s_axi_bvalid, 32'(s_axi_bresp), axi_in_reset());
      watch_response(1, s_axi_rvalid, 32'(s_axi_rresp), axi_in_reset());
      watch_response(2, s_axi_rvalid, s_axi_rdata,      axi_in_reset());
      axi_samples++;
    end
  end

  // ==========================================================================
  // Transfer monitors
  // ==========================================================================

  // Handshakes are read at the rising edge, before the flops update. A sample or feedback word is refused while the
  // core is in reset, and so are AW, W and AR, from the fall of the core reset pin until the core leaves reset, as
  // well as during the AXI side's own reset.
  string    port_names [PORTS] = '{"smp", "fb", "aw", "w", "ar"};
  int       port_taken [PORTS];
  int       port_in_reset [PORTS];
  bit       smp_handshake;
  bit       fb_handshake;
  bit       access_pending;
  int       access_wait;
  int       access_wait_max;
  int       access_late;

  function automatic void transfer(input int index, input bit refused);
    port_taken[index]++;
    if (refused) begin
      if (port_in_reset[index] == 0) trace(port_names[index], "taken in reset");
      port_in_reset[index]++;
    end
  endfunction

  always @(posedge clk) begin
    smp_handshake = smp_valid === 1'b1 && smp_ready === 1'b1;
    fb_handshake  = fb_valid === 1'b1 && fb_ready === 1'b1;
    if (smp_handshake) transfer(0, core_in_reset());
    if (fb_handshake)  transfer(1, core_in_reset());

    if (rst_n === 1'b1) begin
      if (core_edges < SYNC_EDGES) core_edges++;
    end else begin
      core_edges = 0;
      core_low_edges++;
    end
  end

  always @(posedge axi_clk) begin
    bit refused;
    bit address_taken;

    refused       = axi_in_reset() || core_in_reset();
    address_taken = 1'b0;
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      transfer(2, refused);
      address_taken = 1'b1;
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) transfer(3, refused);
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      transfer(4, refused);
      address_taken = 1'b1;
    end

    // AXI edges from a reset's end to the next accepted access
    if (access_pending) begin
      access_wait++;
      if (address_taken) begin
        access_pending = 1'b0;
        if (access_wait > access_wait_max) access_wait_max = access_wait;
        if (access_wait > ACCESS_WINDOW) access_late++;
      end
    end

    if (axi_rst_n === 1'b1) begin
      if (axi_edges < SYNC_EDGES) axi_edges++;
    end else begin
      axi_edges = 0;
      axi_low_edges++;
    end
  end

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Channels are offered round-robin as fast as smp_ready takes them, without regard to resets, and every 97th
  // sample carries channel 12, which the block takes and drops.
  int         sample_count   = 0;
  logic [3:0] stream_channel = '0;

  task automatic next_sample();
    sample_count++;
    smp_valid = 1'b1;
    smp_data  = 16'($urandom);
    if (sample_count % 97 == 0) begin
      smp_chan = 4'd12;
    end else begin
      smp_chan       = stream_channel;
      stream_channel = (stream_channel == 4'(CHANNELS - 1)) ? 4'd0 : stream_channel + 4'd1;
    end
  endtask

  always @(negedge clk) begin
    if (smp_handshake) next_sample();
  end

  // ==========================================================================
  // Feedback stream
  // ==========================================================================

  // A new word is offered as soon as the last one is taken, so an epoch follows each epoch while rendering is on.
  logic [3:0] feedback_seq = '0;

  function automatic logic [9:0] small_field();
    return 10'($signed($urandom_range(0, 64)) - 32);
  endfunction

  task automatic next_feedback();
    feedback_seq++;
    fb_valid = 1'b1;
    fb_data  = {feedback_seq, small_field(), small_field(), small_field(), small_field(), small_field(),
                small_field()};
  endtask

  always @(negedge clk) begin
    if (fb_handshake) next_feedback();
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // The master drops its valids at once when the AXI reset falls and raises them no earlier than the first rising
  // edge after it ends. An access cut by an AXI reset is abandoned without a response.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  localparam int KIND_REGISTER_WRITE = 0;
  localparam int KIND_REGISTER_READ  = 1;
  localparam int KIND_MEMORY_WRITE   = 2;
  localparam int KIND_MEMORY_READ    = 3;
  localparam int SPARE_WORDS         = 16;

  access_t requests [$];
  event    accepted;
  int      accepted_kind;
  bit      master_idle;
  int      axi_resets;
  int      writes_done;
  int      reads_done;
  int      okay_responses;
  int      error_responses;
  int      other_responses;
  int      lost;
  int      timeouts;
  int      background_step;

  function automatic int kind_of(input access_t item);
    if (item.address[11:10] == 2'b01) return item.write ? KIND_MEMORY_WRITE : KIND_MEMORY_READ;
    return item.write ? KIND_REGISTER_WRITE : KIND_REGISTER_READ;
  endfunction

  function automatic access_t make_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    access_t item;
    item.write   = write;
    item.address = address;
    item.data    = data;
    return item;
  endfunction

  // Background traffic touches only registers and memory words that hold known values, so that a read returns
  // known data unless the block itself makes it unknown. Buffer 1 is the inactive buffer.
  function automatic access_t background();
    int word;
    word = (background_step / 6) % SPARE_WORDS;
    background_step++;
    case (background_step % 6)
      0:       return make_access(1'b0, 12'h004, '0);
      1:       return make_access(1'b1, 12'h600 + 12'(4 * word), $urandom);
      2:       return make_access(1'b0, 12'h020, '0);
      3:       return make_access(1'b0, 12'h400 + 12'(4 * (background_step % 64)), '0);
      4:       return make_access(1'b1, 12'h004, 32'h0000_0F00);
      default: return make_access(1'b0, 12'h600 + 12'(4 * word), '0);
    endcase
  endfunction

  always @(negedge axi_rst_n) begin
    axi_resets++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  end

  initial begin : master
    access_t item;
    int      resets;
    int      waited;
    int      delay;
    bit      done;
    logic    taken;
    logic    valid;
    logic [1:0] response;

    master_idle = 1'b1;
    forever begin
      @(negedge axi_clk);
      if (axi_rst_n !== 1'b1 || axi_edges < 1) continue;

      // Address and data
      master_idle = 1'b0;
      item   = (requests.size() > 0) ? requests.pop_front() : background();
      resets = axi_resets;
      if (item.write) begin
        s_axi_awaddr  = item.address;
        s_axi_wdata   = item.data;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
      end else begin
        s_axi_araddr  = item.address;
        s_axi_arvalid = 1'b1;
      end
      waited = 0;
      done   = 1'b0;
      while (!done) begin
        @(posedge axi_clk);
        waited++;
        taken = item.write ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready);
        done  = axi_resets != resets || taken === 1'b1 || waited >= AXI_TIMEOUT;
      end
      if (axi_resets != resets) begin
        lost++;
        master_idle = 1'b1;
        continue;
      end
      if (waited >= AXI_TIMEOUT) begin
        if (timeouts == 0) trace(item.write ? "aw" : "ar", "timed out");
        timeouts++;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        master_idle   = 1'b1;
        continue;
      end
      accepted_kind = kind_of(item);
      -> accepted;

      // Response, taken 0 to 2 cycles after the address
      @(negedge axi_clk);
      if (axi_resets != resets) begin
        lost++;
        master_idle = 1'b1;
        continue;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      delay  = background_step % 3;
      waited = 0;
      done   = 1'b0;
      while (!done) begin
        if (delay == 0) begin
          if (item.write) s_axi_bready = 1'b1;
          else            s_axi_rready = 1'b1;
        end
        delay--;
        @(posedge axi_clk);
        waited++;
        valid    = item.write ? s_axi_bvalid : s_axi_rvalid;
        taken    = valid && (item.write ? s_axi_bready : s_axi_rready);
        response = item.write ? s_axi_bresp : s_axi_rresp;
        done     = axi_resets != resets || taken === 1'b1 || waited >= AXI_TIMEOUT;
        if (!done) @(negedge axi_clk);
      end
      if (axi_resets != resets) begin
        lost++;
        master_idle = 1'b1;
        continue;
      end
      if (waited >= AXI_TIMEOUT) begin
        if (timeouts == 0) trace(item.write ? "b" : "r", "timed out");
        timeouts++;
      end else begin
        if (item.write) writes_done++;
        else            reads_done++;
        if (response === 2'b00)      okay_responses++;
        else if (response === 2'b10) error_responses++;
        else                         other_responses++;
      end
      @(negedge axi_clk);
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      master_idle  = 1'b1;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Channel c sits 10 + 3c samples back with a small rate, a line-of-sight vector and three-quarter gain. Words 6
  // and 7 are free but are written so that every word that traffic reads is known.
  function automatic logic [31:0] parameter_word(input int channel, input int word);
    case (word)
      0:       return 32'(10 + 3 * channel) << 24;
      1:       return 32'($signed(channel - 4)) <<< 20;
      2:       return 32'h0000_0100;
      3:       return 32'h0000_0000;
      4:       return {16'hFE0C, 16'h03E8};
      5:       return {16'hC000, 16'h00C8};
      default: return 32'(channel * 8 + word);
    endcase
  endfunction

  task automatic queue_parameters();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int word = 0; word < 8; word++) begin
        requests.push_back(make_access(1'b1, 12'h400 + 12'(4 * (8 * channel + word)),
                                       parameter_word(channel, word)));
      end
    end
    for (int word = 0; word < SPARE_WORDS; word++) begin
      requests.push_back(make_access(1'b1, 12'h600 + 12'(4 * word), 32'(word)));
    end
  endtask

  task automatic queue_controls();
    requests.push_back(make_access(1'b1, 12'h008, 32'h0000_00FF));
    requests.push_back(make_access(1'b1, 12'h010, 32'h0000_0100));
    requests.push_back(make_access(1'b1, 12'h014, 32'h0123_4567));
    requests.push_back(make_access(1'b1, 12'h000, 32'h0000_0001));
  endtask

  task automatic wait_requests();
    while (requests.size() > 0 || !master_idle) @(posedge axi_clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Kinds: 0 core alone, 1 AXI alone, 2 both together, 3 core first with the AXI reset inside it, 4 AXI first with
  // the core reset inside it. Each pin is held low for exactly its minimum length.
  int resets_done [KINDS];
  int releases;
  int flowing;
  int mid_epoch;
  int mid_access;

  task automatic release_note();
    releases++;
    if (smp_valid === 1'b1 && fb_valid === 1'b1) flowing++;
    access_pending = 1'b1;
    access_wait    = 0;
  endtask

  task automatic core_fall();
    if (fb_valid === 1'b1 && fb_ready === 1'b0 && !core_in_reset()) mid_epoch++;
    rst_n = 1'b0;
  endtask

  task automatic core_rise();
    rst_n = 1'b1;
    release_note();
    queue_controls();
  endtask

  task automatic axi_rise();
    axi_rst_n = 1'b1;
    release_note();
  endtask

  task automatic pulse(input int kind);
    if (!master_idle) mid_access++;
    case (kind)
      0: begin
        core_fall();
        #(RESET_LENGTH);
        core_rise();
      end
      1: begin
        axi_rst_n = 1'b0;
        #(RESET_LENGTH);
        axi_rise();
      end
      2: begin
        core_fall();
        axi_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        release_note();
        queue_controls();
      end
      3: begin
        core_fall();
        #(RESET_LENGTH / 2);
        axi_rst_n = 1'b0;
        #(RESET_LENGTH / 2);
        core_rise();
        #(RESET_LENGTH / 2);
        axi_rise();
      end
      default: begin
        axi_rst_n = 1'b0;
        #(RESET_LENGTH / 2);
        core_fall();
        #(RESET_LENGTH / 2);
        axi_rise();
        #(RESET_LENGTH / 2);
        core_rise();
      end
    endcase
    resets_done[kind]++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit finished;

  initial begin
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      output_first[index]       = -1.0;
      output_wrong_first[index] = -1.0;
    end
    for (int index = 0; index < RESPONSES; index++) response_first[index] = -1.0;
    next_sample();
    next_feedback();

    // Power-up: both resets from unknown state, released between clock edges with traffic waiting
    #(RESET_LENGTH + AXI_PHASE + AXI_PERIOD / 4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    release_note();
    queue_parameters();
    queue_controls();
    wait_requests();
    repeat (RECOVER_CYCLES) @(posedge clk);

    // Each kind of reset, started 0 to 19 core cycles after each kind of access was taken
    for (int access = 0; access < 4; access++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        for (int kind = 0; kind < KINDS; kind++) begin
          do @(accepted); while (accepted_kind != access);
          repeat (offset) @(posedge clk);
          #(0.9 + 1.8 * ((offset + kind) % 4));
          pulse(kind);
          wait_requests();
          repeat (RECOVER_CYCLES) @(posedge clk);
        end
      end
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    finished = 1'b1;
    report();
  end

  // A bench stuck behind an unknown handshake still reports what it saw.
  initial begin
    #(WATCHDOG);
    $display("watchdog at %0.3f ns after %0d resets", $realtime, releases);
    report();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic report();
    int failed;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s unknown %0d first %0.3f held %0d wrong %0d first %0.3f", output_names[index],
               output_unknown[index], output_first[index], output_held[index], output_wrong[index],
               output_wrong_first[index]);
      if (output_unknown[index] != 0 || output_wrong[index] != 0 || output_held[index] == 0) failed++;
    end
    for (int index = 0; index < RESPONSES; index++) begin
      $display("response %s seen %0d unknown %0d first %0.3f held %0d wrong %0d", response_names[index],
               response_seen[index], response_unknown[index], response_first[index], response_held[index],
               response_wrong[index]);
      if (response_seen[index] == 0 || response_unknown[index] != 0 || response_held[index] == 0 ||
          response_wrong[index] != 0) failed++;
    end
    for (int index = 0; index < PORTS; index++) begin
      $display("accept %s taken %0d inreset %0d", port_names[index], port_taken[index], port_in_reset[index]);
      if (port_taken[index] == 0 || port_in_reset[index] != 0) failed++;
    end
    $display("resets core %0d axi %0d both %0d core_first %0d axi_first %0d releases %0d flowing %0d midepoch %0d midaccess %0d",
             resets_done[0], resets_done[1], resets_done[2], resets_done[3], resets_done[4], releases, flowing,
             mid_epoch, mid_access);
    for (int kind = 0; kind < KINDS; kind++) if (resets_done[kind] == 0) failed++;
    if (flowing != releases || mid_epoch == 0 || mid_access == 0) failed++;
    $display("axi writes %0d reads %0d okay %0d slverr %0d other %0d lost %0d timeouts %0d wait %0d late %0d",
             writes_done, reads_done, okay_responses, error_responses, other_responses, lost, timeouts,
             access_wait_max, access_late);
    if (error_responses == 0 || lost == 0 || other_responses != 0 || timeouts != 0 || access_late != 0) failed++;
    $display("samples core %0d axi %0d frames %0d", core_samples, axi_samples, frames);
    if (frames == 0) failed++;
    if (!finished) failed++;
    if (failed == 0) $display("XCHECK PASS");
    else             $display("XCHECK FAIL");
    $finish;
  endtask

endmodule
