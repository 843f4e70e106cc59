// ----------------------------------------------------------------------------
// rre.sv : Sardonyx-RRE top level
// ----------------------------------------------------------------------------

module rre #(
  parameter int CHANNELS    = 8,
  parameter int SCAN_CHAINS = 10
) (
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Sample input
  input  logic                   smp_valid,
  input  logic [15:0]            smp_data,
  input  logic [3:0]             smp_chan,
  output logic                   smp_ready,

  // Motion feedback
  input  logic                   fb_valid,
  input  logic [63:0]            fb_data,
  output logic                   fb_ready,

  // Output
  output logic                   out_valid,
  output logic [31:0]            out_data,

  // AXI4-Lite
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic axi_reset_n;
  logic core_active;
  logic axi_active;
  logic memory_reset_sync;
  logic memory_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (axi_reset_n)
  );

  // Reset state of each domain, seen from the other
  // The core reset clears the AXI side's view of it at once, and the view rises two axi_clk edges after the core
  // reset ends, so the AXI port takes nothing from the fall of rst_n until the core is out of reset.
  logic core_state_rst_n;

  assign core_state_rst_n = axi_reset_n && core_rst_n;

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_state_sync (
    .clk      (axi_clk),
    .rst_n    (core_state_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_active)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_axi_state_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (axi_reset_n),
    .data_out (axi_active)
  );

  // Parameter memory reset
  // The memory pin registers take the core reset through a data synchronizer without reset, so the reset asserts
  // and releases on clock edges and never moves a pin inside the macro's setup window.
  synchronizer u_memory_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (memory_reset_sync)
  );

  assign memory_rst_n = scan_mode ? rst_n : memory_reset_sync;

  // ==========================================================================
  // Pipeline clock
  // ==========================================================================

  logic ctrl_enable;
  logic valid_s0;
  logic front_busy;
  logic back_busy;
  logic pipe_enable;
  logic clk_pipe;

  assign pipe_enable = ctrl_enable || valid_s0 || front_busy || back_busy;

  clock_gate u_pipe_gate (
    .clk_in      (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .clk_out     (clk_pipe)
  );

  // ==========================================================================
  // Frame sequencer and history
  // ==========================================================================

  logic [3:0]            chan_s0;
  logic [31:0]           frame_s0;
  logic                  frame_start_s0;
  logic                  last_s0;
  logic [31:0]           frame_next;
  logic                  running;
  logic                  lead_ok;
  logic [CHANNELS-1:0]   chan_enable;
  logic [3:0]            bank_wr_en;
  logic [7:0]            bank_wr_addr;
  logic [15:0]           bank_wr_data;
  logic [CHANNELS*9-1:0] write_lead;
  logic                  bad_channel_set;
  logic                  bank_rd_en;
  logic [31:0]           bank_rd_addr;
  logic [63:0]           bank_rd_data;

  frame_sequencer #(
    .CHANNELS (CHANNELS)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (ctrl_enable),
    .lead_ok        (lead_ok),
    .valid_s0       (valid_s0),
    .chan_s0        (chan_s0),
    .frame_s0       (frame_s0),
    .frame_start_s0 (frame_start_s0),
    .last_s0        (last_s0),
    .frame_next     (frame_next),
    .running        (running)
  );

  history_writer #(
    .CHANNELS (CHANNELS)
  ) u_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_chan        (smp_chan),
    .smp_ready       (smp_ready),
    .chan_enable     (chan_enable),
    .valid_s0        (valid_s0),
    .chan_s0         (chan_s0),
    .wr_en           (bank_wr_en),
    .wr_addr         (bank_wr_addr),
    .wr_data         (bank_wr_data),
    .write_lead      (write_lead),
    .lead_ok         (lead_ok),
    .bad_channel_set (bad_channel_set)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    history_bank u_bank (
      .clk     (clk),
      .wr_en   (bank_wr_en[bank]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data),
      .rd_en   (bank_rd_en),
      .rd_addr (bank_rd_addr[8*bank +: 8]),
      .rd_data (bank_rd_data[16*bank +: 16])
    );
  end

  // ==========================================================================
  // Stepper and reader
  // ==========================================================================

  logic [15:0]         miss_thresh;
  logic                load_valid;
  logic [3:0]          load_chan;
  logic [31:0]         load_frame;
  logic [43:0]         load_d0;
  logic [39:0]         load_d1;
  logic [39:0]         load_d2;
  logic [31:0]         load_d3;
  logic [31:0]         load_p0;
  logic [47:0]         load_p1;
  logic [47:0]         load_p2;
  logic [39:0]         load_p3;
  logic [15:0]         load_gain;
  logic                load_done;
  logic [CHANNELS-1:0] miss_set;
  logic [CHANNELS-1:0] loaded;
  logic [43:0]         slot_delay;
  logic [31:0]         slot_phase;
  logic [15:0]         slot_gain;
  logic [CHANNELS-1:0] range_set;
  logic [CHANNELS-1:0] underrun_set;
  logic                valid_s2;
  logic [3:0]          chan_s2;
  logic                last_s2;
  logic                contrib_s2;
  logic [11:0]         mu_s2;
  logic [31:0]         p0_s2;
  logic [15:0]         gain_s2;
  logic [31:0]         tap_i_s3;
  logic [31:0]         tap_q_s3;

  trajectory_stepper #(
    .CHANNELS (CHANNELS)
  ) u_stepper (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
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
    .load_done   (load_done),
    .miss_set    (miss_set),
    .loaded      (loaded),
    .slot_delay  (slot_delay),
    .slot_phase  (slot_phase),
    .slot_gain   (slot_gain)
  );

  history_reader #(
    .CHANNELS (CHANNELS)
  ) u_reader (
    .clk            (clk),
    .clk_pipe       (clk_pipe),
    .rst_n          (core_rst_n),
    .chan_enable    (chan_enable),
    .valid_s0       (valid_s0),
    .chan_s0        (chan_s0),
    .frame_s0       (frame_s0[8:0]),
    .frame_start_s0 (frame_start_s0),
    .last_s0        (last_s0),
    .slot_delay     (slot_delay),
    .slot_phase     (slot_phase),
    .slot_gain      (slot_gain),
    .write_lead     (write_lead),
    .rd_en          (bank_rd_en),
    .rd_addr        (bank_rd_addr),
    .rd_data        (bank_rd_data),
    .range_set      (range_set),
    .underrun_set   (underrun_set),
    .valid_s2       (valid_s2),
    .chan_s2        (chan_s2),
    .last_s2        (last_s2),
    .contrib_s2     (contrib_s2),
    .mu_s2          (mu_s2),
    .p0_s2          (p0_s2),
    .gain_s2        (gain_s2),
    .tap_i_s3       (tap_i_s3),
    .tap_q_s3       (tap_q_s3),
    .front_busy     (front_busy)
  );

  // ==========================================================================
  // Interpolator, rotator and summation
  // ==========================================================================

  logic [11:0] y_i_s6;
  logic [11:0] y_q_s6;
  logic [29:0] ri_sum_s7;
  logic [29:1] ri_carry_s7;
  logic [29:0] rq_sum_s7;
  logic [29:1] rq_carry_s7;

  farrow_interp u_interp (
    .clk_pipe (clk_pipe),
    .rst_n    (core_rst_n),
    .mu_s2    (mu_s2),
    .tap_i_s3 (tap_i_s3),
    .tap_q_s3 (tap_q_s3),
    .y_i_s6   (y_i_s6),
    .y_q_s6   (y_q_s6)
  );

  carrier_rotator u_rotator (
    .clk_pipe    (clk_pipe),
    .rst_n       (core_rst_n),
    .contrib_s2  (contrib_s2),
    .p0_s2       (p0_s2),
    .gain_s2     (gain_s2),
    .y_i_s6      (y_i_s6),
    .y_q_s6      (y_q_s6),
    .ri_sum_s7   (ri_sum_s7),
    .ri_carry_s7 (ri_carry_s7),
    .rq_sum_s7   (rq_sum_s7),
    .rq_carry_s7 (rq_carry_s7)
  );

  channel_sum u_sum (
    .clk_pipe    (clk_pipe),
    .rst_n       (core_rst_n),
    .valid_s2    (valid_s2),
    .last_s2     (last_s2),
    .ri_sum_s7   (ri_sum_s7),
    .ri_carry_s7 (ri_carry_s7),
    .rq_sum_s7   (rq_sum_s7),
    .rq_carry_s7 (rq_carry_s7),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .back_busy   (back_busy)
  );

  // ==========================================================================
  // Epoch engine and parameter memory
  // ==========================================================================

  logic [7:0]          loop_latency;
  logic [30:0]         carrier_k;
  logic [31:0]         ref_frame0;
  logic [31:0]         ref_frame1;
  logic                swap_pending;
  logic                mem_req;
  logic [7:0]          mem_addr;
  logic [31:0]         mem_rdata;
  logic                mem_rvalid;
  logic                engine_busy;
  logic                active_buffer;
  logic                swap_taken;
  logic                stale_set;
  logic                seq_error_set;
  logic                fb_dropped_set;
  logic [3:0]          last_seq;
  logic [CHANNELS-1:0] clamp_set;
  logic                pm_req;
  logic                pm_write;
  logic [7:0]          pm_addr;
  logic [31:0]         pm_wdata;
  logic [3:0]          pm_wstrb;
  logic                pm_done;
  logic [31:0]         pm_rdata;

  epoch_engine #(
    .CHANNELS (CHANNELS)
  ) u_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_sync     (memory_rst_n),
    .scan_en        (scan_en),
    .fb_valid       (fb_valid),
    .fb_data        (fb_data),
    .fb_ready       (fb_ready),
    .enable         (ctrl_enable),
    .frame_start_s0 (frame_start_s0),
    .frame_s0       (frame_s0),
    .loop_latency   (loop_latency),
    .carrier_k      (carrier_k),
    .ref_frame0     (ref_frame0),
    .ref_frame1     (ref_frame1),
    .swap_pending   (swap_pending),
    .mem_req        (mem_req),
    .mem_addr       (mem_addr),
    .mem_rdata      (mem_rdata),
    .mem_rvalid     (mem_rvalid),
    .load_valid     (load_valid),
    .load_chan      (load_chan),
    .load_frame     (load_frame),
    .load_d0        (load_d0),
    .load_d1        (load_d1),
    .load_d2        (load_d2),
    .load_d3        (load_d3),
    .load_p0        (load_p0),
    .load_p1        (load_p1),
    .load_p2        (load_p2),
    .load_p3        (load_p3),
    .load_gain      (load_gain),
    .load_done      (load_done),
    .engine_busy    (engine_busy),
    .active_buffer  (active_buffer),
    .swap_taken     (swap_taken),
    .stale_set      (stale_set),
    .seq_error_set  (seq_error_set),
    .fb_dropped_set (fb_dropped_set),
    .last_seq       (last_seq),
    .clamp_set      (clamp_set)
  );

  param_memory u_memory (
    .clk        (clk),
    .rst_n_sync (memory_rst_n),
    .mem_req    (mem_req),
    .mem_addr   (mem_addr),
    .mem_rdata  (mem_rdata),
    .mem_rvalid (mem_rvalid),
    .pm_req     (pm_req),
    .pm_write   (pm_write),
    .pm_addr    (pm_addr),
    .pm_wdata   (pm_wdata),
    .pm_wstrb   (pm_wstrb),
    .pm_done    (pm_done),
    .pm_rdata   (pm_rdata)
  );

  // ==========================================================================
  // Registers and AXI4-Lite
  // ==========================================================================

  logic        request;
  logic        acknowledge;
  logic        hold_write;
  logic [11:2] hold_addr;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_wstrb;
  logic [31:0] core_read_data;
  logic        accept_allowed;
  logic        capture;
  logic        capture_write;
  logic [11:2] capture_addr;
  logic [31:0] capture_wdata;
  logic [3:0]  capture_wstrb;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        response_taken;

  csr_block #(
    .CHANNELS (CHANNELS)
  ) u_csr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_n_sync      (memory_rst_n),
    .request         (request),
    .axi_active      (axi_active),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .hold_wstrb      (hold_wstrb),
    .acknowledge     (acknowledge),
    .read_data       (core_read_data),
    .pm_req          (pm_req),
    .pm_write        (pm_write),
    .pm_addr         (pm_addr),
    .pm_wdata        (pm_wdata),
    .pm_wstrb        (pm_wstrb),
    .pm_done         (pm_done),
    .pm_rdata        (pm_rdata),
    .running         (running),
    .active_buffer   (active_buffer),
    .engine_busy     (engine_busy),
    .swap_taken      (swap_taken),
    .stale_set       (stale_set),
    .seq_error_set   (seq_error_set),
    .fb_dropped_set  (fb_dropped_set),
    .bad_channel_set (bad_channel_set),
    .last_seq        (last_seq),
    .frame_next      (frame_next),
    .miss_set        (miss_set),
    .range_set       (range_set),
    .clamp_set       (clamp_set),
    .underrun_set    (underrun_set),
    .loaded          (loaded),
    .ctrl_enable     (ctrl_enable),
    .swap_pending    (swap_pending),
    .chan_enable     (chan_enable),
    .loop_latency    (loop_latency),
    .miss_thresh     (miss_thresh),
    .carrier_k       (carrier_k),
    .ref_frame0      (ref_frame0),
    .ref_frame1      (ref_frame1)
  );

  axi_bridge u_bridge (
    .axi_clk        (axi_clk),
    .rst_n          (axi_reset_n),
    .scan_en        (scan_en),
    .core_active    (core_active),
    .capture        (capture),
    .capture_write  (capture_write),
    .capture_addr   (capture_addr),
    .capture_wdata  (capture_wdata),
    .capture_wstrb  (capture_wstrb),
    .accept_allowed (accept_allowed),
    .respond        (respond),
    .respond_error  (respond_error),
    .respond_data   (respond_data),
    .response_taken (response_taken),
    .request        (request),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .hold_wstrb     (hold_wstrb),
    .acknowledge    (acknowledge),
    .core_read_data (core_read_data)
  );

  axi_lite_port u_port (
    .axi_clk        (axi_clk),
    .rst_n          (axi_reset_n),
    .core_active    (core_active),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .accept_allowed (accept_allowed),
    .capture        (capture),
    .capture_write  (capture_write),
    .capture_addr   (capture_addr),
    .capture_wdata  (capture_wdata),
    .capture_wstrb  (capture_wstrb),
    .respond        (respond),
    .respond_error  (respond_error),
    .respond_data   (respond_data),
    .response_taken (response_taken)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  logic unused_inputs;

  // The chains are stitched after placement, so their pins are only declared here.
  assign scan_out      = '0;
  assign unused_inputs = ^{scan_in, chan_s2};

endmodule
