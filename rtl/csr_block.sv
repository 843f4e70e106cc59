// ----------------------------------------------------------------------------
// csr_block.sv : control and status registers, core handshake
// ----------------------------------------------------------------------------

module csr_block #(
  parameter int CHANNELS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_n_sync,

  // Handshake with the AXI side
  input  logic                request,
  input  logic                axi_active,
  input  logic                hold_write,
  input  logic [11:2]         hold_addr,
  input  logic [31:0]         hold_wdata,
  input  logic [3:0]          hold_wstrb,
  output logic                acknowledge,
  output logic [31:0]         read_data,

  // Parameter memory
  output logic                pm_req,
  output logic                pm_write,
  output logic [7:0]          pm_addr,
  output logic [31:0]         pm_wdata,
  output logic [3:0]          pm_wstrb,
  input  logic                pm_done,
  input  logic [31:0]         pm_rdata,

  // Status from the units
  input  logic                running,
  input  logic                active_buffer,
  input  logic                engine_busy,
  input  logic                swap_taken,
  input  logic                stale_set,
  input  logic                seq_error_set,
  input  logic                fb_dropped_set,
  input  logic                bad_channel_set,
  input  logic [3:0]          last_seq,
  input  logic [31:0]         frame_next,
  input  logic [CHANNELS-1:0] miss_set,
  input  logic [CHANNELS-1:0] range_set,
  input  logic [CHANNELS-1:0] clamp_set,
  input  logic [CHANNELS-1:0] underrun_set,
  input  logic [CHANNELS-1:0] loaded,

  // Controls to the units
  output logic                ctrl_enable,
  output logic                swap_pending,
  output logic [CHANNELS-1:0] chan_enable,
  output logic [7:0]          loop_latency,
  output logic [15:0]         miss_thresh,
  output logic [30:0]         carrier_k,
  output logic [31:0]         ref_frame0,
  output logic [31:0]         ref_frame1
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int ENGINE_LATENCY = (32 + CHANNELS - 1) / CHANNELS;
  localparam int FRAMES_PER_CHANNEL = ENGINE_LATENCY;
  localparam int LATENCY_MAX = 504 / CHANNELS - 2;

  localparam logic [7:0] LATENCY_MIN_VALUE = 8'(ENGINE_LATENCY);
  localparam logic [7:0] LATENCY_MAX_VALUE = 8'(LATENCY_MAX);
  localparam logic [31:0] CONFIG_VALUE = {8'(FRAMES_PER_CHANNEL), 8'(ENGINE_LATENCY), 8'(CHANNELS), 8'd1};

  localparam logic [3:0] OFFSET_CTRL         = 4'h0;
  localparam logic [3:0] OFFSET_STATUS       = 4'h1;
  localparam logic [3:0] OFFSET_CHAN_ENABLE  = 4'h2;
  localparam logic [3:0] OFFSET_LOOP_LATENCY = 4'h3;
  localparam logic [3:0] OFFSET_MISS_THRESH  = 4'h4;
  localparam logic [3:0] OFFSET_CARRIER_K    = 4'h5;
  localparam logic [3:0] OFFSET_REF_FRAME0   = 4'h6;
  localparam logic [3:0] OFFSET_REF_FRAME1   = 4'h7;
  localparam logic [3:0] OFFSET_FRAME_COUNT  = 4'h8;
  localparam logic [3:0] OFFSET_MISS_FLAGS   = 4'h9;
  localparam logic [3:0] OFFSET_RANGE_FLAGS  = 4'hA;
  localparam logic [3:0] OFFSET_UNDERRUN     = 4'hB;
  localparam logic [3:0] OFFSET_LOADED       = 4'hC;
  localparam logic [3:0] OFFSET_CONFIG       = 4'hD;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MEMORY,
    STATE_HOLD
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen;
  logic        abandoned;
  logic        memory_select;
  logic        register_select;
  logic        start;
  logic        register_access;
  logic [3:0]  offset;
  logic [31:0] register_value;

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request is ignored while the AXI side is in reset, so its acknowledge falls.
  assign request_seen = request_sync && axi_active;

  assign memory_select   = hold_addr[11:10] == 2'b01;
  assign register_select = hold_addr[11:6] == 6'd0;
  assign offset          = hold_addr[5:2];

  assign start           = (state == STATE_IDLE) && request_seen;
  assign register_access = start && !memory_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      acknowledge <= 1'b0;
      abandoned   <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          abandoned <= 1'b0;
          if (request_seen) begin
            if (memory_select) begin
              state <= STATE_MEMORY;
            end else begin
              acknowledge <= 1'b1;
              state       <= STATE_HOLD;
            end
          end
        end

        // The access completes even when the request is withdrawn, but then raises no acknowledge.
        STATE_MEMORY: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (pm_done) begin
            if (abandoned || !request_seen) begin
              state <= STATE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              state       <= STATE_HOLD;
            end
          end
        end

        STATE_HOLD: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state       <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Memory request
  // It takes the reset synchronously, as the memory pin registers do, so it cannot fall inside their setup window
  // and grant a write with a half-switched address.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pm_req <= 1'b0;
    end else if (start && memory_select) begin
      pm_req <= 1'b1;
    end else if (pm_done) begin
      pm_req <= 1'b0;
    end
  end

  // Read data hold
  // This register has no reset, so a core reset cannot change it while the AXI side samples it.
  always_ff @(posedge clk) begin
    if (register_access && !hold_write) begin
      read_data <= register_value;
    end else if ((state == STATE_MEMORY) && pm_done && !hold_write) begin
      read_data <= pm_rdata;
    end
  end

  assign pm_write = hold_write;
  assign pm_addr  = hold_addr[9:2];
  assign pm_wdata = hold_wdata;
  assign pm_wstrb = hold_wstrb;

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic        register_write;
  logic [31:0] write_mask;
  logic [CHANNELS-1:0] flag_clear;
  logic [7:0]  latency_clamped;

  assign register_write = register_access && register_select && hold_write;

  assign write_mask = {{8{hold_wstrb[3]}}, {8{hold_wstrb[2]}}, {8{hold_wstrb[1]}}, {8{hold_wstrb[0]}}};
  assign flag_clear = hold_wdata[CHANNELS-1:0] & write_mask[CHANNELS-1:0];

  always_comb begin
    if (hold_wdata[7:0] < LATENCY_MIN_VALUE) begin
      latency_clamped = LATENCY_MIN_VALUE;
    end else if (hold_wdata[7:0] > LATENCY_MAX_VALUE) begin
      latency_clamped = LATENCY_MAX_VALUE;
    end else begin
      latency_clamped = hold_wdata[7:0];
    end
  end

  logic [CHANNELS-1:0] chan_enable_merged;
  logic [15:0]         miss_thresh_merged;
  logic [30:0]         carrier_k_merged;
  logic [31:0]         ref_frame0_merged;
  logic [31:0]         ref_frame1_merged;

  assign chan_enable_merged = (chan_enable & ~write_mask[CHANNELS-1:0]) | (hold_wdata[CHANNELS-1:0] & write_mask[CHANNELS-1:0]);
  assign miss_thresh_merged = (miss_thresh & ~write_mask[15:0]) | (hold_wdata[15:0] & write_mask[15:0]);
  assign carrier_k_merged   = (carrier_k & ~write_mask[30:0]) | (hold_wdata[30:0] & write_mask[30:0]);
  assign ref_frame0_merged  = (ref_frame0 & ~write_mask) | (hold_wdata & write_mask);
  assign ref_frame1_merged  = (ref_frame1 & ~write_mask) | (hold_wdata & write_mask);

  logic write_ctrl;
  logic write_status;
  logic write_chan_enable;
  logic write_loop_latency;
  logic write_miss_thresh;
  logic write_carrier_k;
  logic write_ref_frame0;
  logic write_ref_frame1;
  logic write_miss_flags;
  logic write_range_flags;
  logic write_underrun;

  assign write_ctrl         = register_write && (offset == OFFSET_CTRL);
  assign write_status       = register_write && (offset == OFFSET_STATUS);
  assign write_chan_enable  = register_write && (offset == OFFSET_CHAN_ENABLE);
  assign write_loop_latency = register_write && (offset == OFFSET_LOOP_LATENCY) && hold_wstrb[0];
  assign write_miss_thresh  = register_write && (offset == OFFSET_MISS_THRESH);
  assign write_carrier_k    = register_write && (offset == OFFSET_CARRIER_K);
  assign write_ref_frame0   = register_write && (offset == OFFSET_REF_FRAME0);
  assign write_ref_frame1   = register_write && (offset == OFFSET_REF_FRAME1);
  assign write_miss_flags   = register_write && (offset == OFFSET_MISS_FLAGS);
  assign write_range_flags  = register_write && (offset == OFFSET_RANGE_FLAGS);
  assign write_underrun     = register_write && (offset == OFFSET_UNDERRUN);

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable  <= 1'b0;
      chan_enable  <= '0;
      loop_latency <= LATENCY_MIN_VALUE;
      miss_thresh  <= 16'd0;
      carrier_k    <= 31'd0;
      ref_frame0   <= 32'd0;
      ref_frame1   <= 32'd0;
    end else begin
      if (write_ctrl && hold_wstrb[0]) begin
        ctrl_enable <= hold_wdata[0];
      end
      if (write_chan_enable) begin
        chan_enable <= chan_enable_merged;
      end
      if (write_loop_latency) begin
        loop_latency <= latency_clamped;
      end
      if (write_miss_thresh) begin
        miss_thresh <= miss_thresh_merged;
      end
      if (write_carrier_k) begin
        carrier_k <= carrier_k_merged;
      end
      if (write_ref_frame0) begin
        ref_frame0 <= ref_frame0_merged;
      end
      if (write_ref_frame1) begin
        ref_frame1 <= ref_frame1_merged;
      end
    end
  end

  // Swap request, a new request wins over the take in the same cycle
  logic swap_write;

  assign swap_write = write_ctrl && hold_wstrb[0] && hold_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= swap_write || (swap_pending && !swap_taken);
    end
  end

  // ==========================================================================
  // Flags, an event wins over a clear in the same cycle
  // ==========================================================================

  logic                stale_flag;
  logic                seq_error_flag;
  logic                fb_dropped_flag;
  logic                bad_channel_flag;
  logic [CHANNELS-1:0] miss_flags;
  logic [CHANNELS-1:0] range_flags;
  logic [CHANNELS-1:0] underrun_flags;
  logic [11:8]         status_clear;
  logic [CHANNELS-1:0] miss_clear;
  logic [CHANNELS-1:0] range_clear;
  logic [CHANNELS-1:0] underrun_clear;

  assign status_clear   = write_status      ? hold_wdata[11:8] & write_mask[11:8] : 4'd0;
  assign miss_clear     = write_miss_flags  ? flag_clear : '0;
  assign range_clear    = write_range_flags ? flag_clear : '0;
  assign underrun_clear = write_underrun    ? flag_clear : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_flag       <= 1'b0;
      seq_error_flag   <= 1'b0;
      fb_dropped_flag  <= 1'b0;
      bad_channel_flag <= 1'b0;
      miss_flags       <= '0;
      range_flags      <= '0;
      underrun_flags   <= '0;
    end else begin
      stale_flag       <= stale_set       || (stale_flag       && !status_clear[8]);
      seq_error_flag   <= seq_error_set   || (seq_error_flag   && !status_clear[9]);
      fb_dropped_flag  <= fb_dropped_set  || (fb_dropped_flag  && !status_clear[10]);
      bad_channel_flag <= bad_channel_set || (bad_channel_flag && !status_clear[11]);
      miss_flags       <= miss_set | (miss_flags & ~miss_clear);
      range_flags      <= range_set | clamp_set | (range_flags & ~range_clear);
      underrun_flags   <= underrun_set | (underrun_flags & ~underrun_clear);
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  always_comb begin
    register_value = 32'd0;
    if (register_select) begin
      case (offset)
        OFFSET_CTRL:         register_value = {30'd0, swap_pending, ctrl_enable};
        OFFSET_STATUS:       register_value = {12'd0, last_seq, 4'd0,
                                               bad_channel_flag, fb_dropped_flag, seq_error_flag, stale_flag,
                                               4'd0, engine_busy, swap_pending, active_buffer, running};
        OFFSET_CHAN_ENABLE:  register_value = 32'(chan_enable);
        OFFSET_LOOP_LATENCY: register_value = {24'd0, loop_latency};
        OFFSET_MISS_THRESH:  register_value = {16'd0, miss_thresh};
        OFFSET_CARRIER_K:    register_value = {1'b0, carrier_k};
        OFFSET_REF_FRAME0:   register_value = ref_frame0;
        OFFSET_REF_FRAME1:   register_value = ref_frame1;
        OFFSET_FRAME_COUNT:  register_value = frame_next;
        OFFSET_MISS_FLAGS:   register_value = 32'(miss_flags);
        OFFSET_RANGE_FLAGS:  register_value = 32'(range_flags);
        OFFSET_UNDERRUN:     register_value = 32'(underrun_flags);
        OFFSET_LOADED:       register_value = 32'(loaded);
        OFFSET_CONFIG:       register_value = CONFIG_VALUE;
        default:             register_value = 32'd0;
      endcase
    end
  end

endmodule
