// ----------------------------------------------------------------------
// gpac_regs.sv    Register map, counters and owner access
// ----------------------------------------------------------------------

module gpac_regs
  import gpac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bridge
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [13:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,

  // Configuration
  output logic [15:0] cfg_target_delay,
  output logic [15:0] cfg_increase_step,
  output logic [7:0]  cfg_cut_gain,
  output logic [7:0]  cfg_ewma_gain,
  output logic [15:0] cfg_rate_min,
  output logic [15:0] cfg_rate_max,
  output logic [15:0] cfg_bucket_depth,
  output logic [6:0]  cfg_max_pull,
  output logic [15:0] cfg_timeout,

  // Status
  input  logic [15:0] rate,
  input  logic        init_done,
  output logic        core_ready,

  // Events
  input  logic        ev_req_accepted,
  input  logic        ev_req_zero,
  input  logic        ev_cpl_accepted,
  input  logic        ev_cpl_stale,
  input  logic        ev_cpl_late,
  input  logic        ev_timeout_freed,
  input  logic        ev_grant,
  input  logic        ev_rate_increase,
  input  logic        ev_rate_cut,

  // Weight access (scheduler)
  output logic        wt_req,
  output logic        wt_write,
  output logic [9:0]  wt_sender,
  output logic [15:0] wt_wdata,
  input  logic        wt_ack,
  input  logic [15:0] wt_rdata,

  // Delay access (delay filter)
  output logic        dl_req,
  output logic [9:0]  dl_sender,
  input  logic        dl_ack,
  input  logic [31:0] dl_rdata
);

  localparam int COUNTERS = 9;

  // ====================================================================
  // Decode
  // ====================================================================
  logic [13:0] address;
  logic        weight_access;
  logic        delay_access;
  logic        local_write;

  assign address       = {reg_addr, 2'b00};
  assign weight_access = (reg_addr[13:12] == ADDR_WEIGHT_BASE[13:12]);
  assign delay_access  = (reg_addr[13:12] == ADDR_DELAY_BASE[13:12]);
  assign local_write   = reg_valid && reg_write && (reg_addr[13:12] == 2'd0);

  // ====================================================================
  // Write rules
  // ====================================================================
  logic [15:0] rate_min_value;
  logic [15:0] rate_max_value;
  logic [6:0]  max_pull_value;
  logic [15:0] pull_bytes;
  logic [15:0] bucket_floor;
  logic [15:0] bucket_value;

  // RATE_MIN never 0, RATE_MAX never below RATE_MIN
  assign rate_min_value = (reg_wdata[15:0] == 16'd0) ? 16'd1 : reg_wdata[15:0];
  assign rate_max_value = (reg_wdata[15:0] < cfg_rate_min) ? cfg_rate_min : reg_wdata[15:0];

  // MAX_PULL within 1..64
  always_comb begin
    if (reg_wdata[6:0] == 7'd0) begin
      max_pull_value = 7'd1;
    end else if (reg_wdata[6:0] > 7'd64) begin
      max_pull_value = 7'd64;
    end else begin
      max_pull_value = reg_wdata[6:0];
    end
  end

  // BUCKET_DEPTH at least 64 x MAX_PULL
  assign pull_bytes   = {3'b000, max_pull_value, 6'b000000};
  assign bucket_floor = {3'b000, cfg_max_pull, 6'b000000};
  assign bucket_value = (reg_wdata[15:0] < bucket_floor) ? bucket_floor : reg_wdata[15:0];

  // ====================================================================
  // Configuration registers
  // ====================================================================
  // One gate per register, opened by its write and by the reset. A write
  // of RATE_MIN also opens RATE_MAX, and one of MAX_PULL opens
  // BUCKET_DEPTH, because either can raise the other register. The gates
  // take the reset from a flop, one edge late, because the reset is
  // asserted at any time and must not reach a gate's latch. Gated
  // registers and counters therefore hold their reset one edge longer.
  localparam int CFG_TARGET_DELAY  = 0;
  localparam int CFG_INCREASE_STEP = 1;
  localparam int CFG_CUT_GAIN      = 2;
  localparam int CFG_EWMA_GAIN     = 3;
  localparam int CFG_RATE_MIN      = 4;
  localparam int CFG_RATE_MAX      = 5;
  localparam int CFG_BUCKET_DEPTH  = 6;
  localparam int CFG_MAX_PULL      = 7;
  localparam int CFG_TIMEOUT       = 8;
  localparam int CONFIGS           = 9;

  logic [CONFIGS-1:0] config_write;
  logic [CONFIGS-1:0] config_enable;
  logic [CONFIGS-1:0] config_clk;
  logic               reset_q;
  logic               gated_reset;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  assign gated_reset = !rst_n || reset_q;

  assign config_write[CFG_TARGET_DELAY]  = local_write && (address == ADDR_TARGET_DELAY);
  assign config_write[CFG_INCREASE_STEP] = local_write && (address == ADDR_INCREASE_STEP);
  assign config_write[CFG_CUT_GAIN]      = local_write && (address == ADDR_CUT_GAIN);
  assign config_write[CFG_EWMA_GAIN]     = local_write && (address == ADDR_EWMA_GAIN);
  assign config_write[CFG_RATE_MIN]      = local_write && (address == ADDR_RATE_MIN);
  assign config_write[CFG_RATE_MAX]      = local_write && (address == ADDR_RATE_MAX);
  assign config_write[CFG_BUCKET_DEPTH]  = local_write && (address == ADDR_BUCKET_DEPTH);
  assign config_write[CFG_MAX_PULL]      = local_write && (address == ADDR_MAX_PULL);
  assign config_write[CFG_TIMEOUT]       = local_write && (address == ADDR_TIMEOUT);

  always_comb begin
    config_enable = config_write | {CONFIGS{reset_q}};
    config_enable[CFG_RATE_MAX]     = config_enable[CFG_RATE_MAX] || config_write[CFG_RATE_MIN];
    config_enable[CFG_BUCKET_DEPTH] = config_enable[CFG_BUCKET_DEPTH] || config_write[CFG_MAX_PULL];
  end

  for (genvar i = 0; i < CONFIGS; i++) begin : g_config_gate
    gpac_clock_gate u_gate (
      .clk     (clk),
      .enable  (config_enable[i]),
      .scan_en (scan_en),
      .gclk    (config_clk[i])
    );
  end

  always_ff @(posedge config_clk[CFG_TARGET_DELAY]) begin
    if (gated_reset) begin
      cfg_target_delay <= RESET_TARGET_DELAY;
    end else begin
      cfg_target_delay <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[CFG_INCREASE_STEP]) begin
    if (gated_reset) begin
      cfg_increase_step <= RESET_INCREASE_STEP;
    end else begin
      cfg_increase_step <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[CFG_CUT_GAIN]) begin
    if (gated_reset) begin
      cfg_cut_gain <= RESET_CUT_GAIN;
    end else begin
      cfg_cut_gain <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge config_clk[CFG_EWMA_GAIN]) begin
    if (gated_reset) begin
      cfg_ewma_gain <= RESET_EWMA_GAIN;
    end else begin
      cfg_ewma_gain <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge config_clk[CFG_RATE_MIN]) begin
    if (gated_reset) begin
      cfg_rate_min <= RESET_RATE_MIN;
    end else begin
      cfg_rate_min <= rate_min_value;
    end
  end

  // A RATE_MIN above RATE_MAX pulls RATE_MAX up with it
  always_ff @(posedge config_clk[CFG_RATE_MAX]) begin
    if (gated_reset) begin
      cfg_rate_max <= RESET_RATE_MAX;
    end else if (config_write[CFG_RATE_MAX]) begin
      cfg_rate_max <= rate_max_value;
    end else if (rate_min_value > cfg_rate_max) begin
      cfg_rate_max <= rate_min_value;
    end
  end

  always_ff @(posedge config_clk[CFG_BUCKET_DEPTH]) begin
    if (gated_reset) begin
      cfg_bucket_depth <= RESET_BUCKET_DEPTH;
    end else if (config_write[CFG_BUCKET_DEPTH]) begin
      cfg_bucket_depth <= bucket_value;
    end else if (cfg_bucket_depth < pull_bytes) begin
      cfg_bucket_depth <= pull_bytes;
    end
  end

  always_ff @(posedge config_clk[CFG_MAX_PULL]) begin
    if (gated_reset) begin
      cfg_max_pull <= RESET_MAX_PULL;
    end else begin
      cfg_max_pull <= max_pull_value;
    end
  end

  always_ff @(posedge config_clk[CFG_TIMEOUT]) begin
    if (gated_reset) begin
      cfg_timeout <= RESET_TIMEOUT;
    end else begin
      cfg_timeout <= reg_wdata[15:0];
    end
  end

  // ====================================================================
  // Event counters
  // ====================================================================
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0]       event_q;
  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][31:0] counter;

  assign event_pulse = {ev_rate_cut,
                        ev_rate_increase,
                        ev_grant,
                        ev_timeout_freed,
                        ev_cpl_late,
                        ev_cpl_stale,
                        ev_cpl_accepted,
                        ev_req_zero,
                        ev_req_accepted};

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = local_write && (address == ADDR_REQ_ACCEPTED + 14'(4 * i));
    end
  end

  // Events are registered once before the add. A clear also drops the
  // event taken in the same cycle, so that the write wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_pulse & ~counter_clear;
    end
  end

  // Each counter is two 16-bit halves behind their own gates. The carry
  // into the upper half is a flop that is set while the lower half holds
  // 0xFFFF, so the upper add starts from flops and every read sees the
  // whole 32-bit count of the same cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        low_clk;
    logic        high_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    gpac_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (event_q[i] || counter_clear[i] || reset_q),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    gpac_clock_gate u_high_gate (
      .clk     (clk),
      .enable  ((event_q[i] && low_full) || counter_clear[i] || reset_q),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (gated_reset || counter_clear[i]) begin
        low      <= '0;
        low_full <= 1'b0;
      end else begin
        low      <= low + 1'b1;
        low_full <= (low == 16'hFFFE);
      end
    end

    always_ff @(posedge high_clk) begin
      if (gated_reset || counter_clear[i]) begin
        high <= '0;
      end else begin
        high <= high + 1'b1;
      end
    end

    assign counter[i] = {high, low};
  end

  // ====================================================================
  // Read data
  // ====================================================================
  logic [31:0] read_value;

  always_comb begin
    unique case (address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = {31'd0, core_ready};
      ADDR_TARGET_DELAY:  read_value = {16'd0, cfg_target_delay};
      ADDR_INCREASE_STEP: read_value = {16'd0, cfg_increase_step};
      ADDR_CUT_GAIN:      read_value = {24'd0, cfg_cut_gain};
      ADDR_EWMA_GAIN:     read_value = {24'd0, cfg_ewma_gain};
      ADDR_RATE_MIN:      read_value = {16'd0, cfg_rate_min};
      ADDR_RATE_MAX:      read_value = {16'd0, cfg_rate_max};
      ADDR_BUCKET_DEPTH:  read_value = {16'd0, cfg_bucket_depth};
      ADDR_MAX_PULL:      read_value = {25'd0, cfg_max_pull};
      ADDR_TIMEOUT:       read_value = {16'd0, cfg_timeout};
      ADDR_RATE:          read_value = {16'd0, rate};
      ADDR_REQ_ACCEPTED:  read_value = counter[0];
      ADDR_REQ_ZERO:      read_value = counter[1];
      ADDR_CPL_ACCEPTED:  read_value = counter[2];
      ADDR_CPL_STALE:     read_value = counter[3];
      ADDR_CPL_LATE:      read_value = counter[4];
      ADDR_TIMEOUT_FREED: read_value = counter[5];
      ADDR_GRANTS:        read_value = counter[6];
      ADDR_RATE_INCREASE: read_value = counter[7];
      ADDR_RATE_CUT:      read_value = counter[8];
      default:            read_value = 32'd0;
    endcase
  end

  // ====================================================================
  // Access sequencing
  // ====================================================================
  logic weight_pending;
  logic delay_pending;

  // Local registers answer in the next cycle, WEIGHT and DELAY when
  // their owner acknowledges. A write to DELAY is ignored at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_pending <= 1'b0;
      delay_pending  <= 1'b0;
      reg_done       <= 1'b0;
    end else begin
      reg_done <= 1'b0;

      if (reg_valid && weight_access) begin
        weight_pending <= 1'b1;
      end else if (reg_valid && delay_access && !reg_write) begin
        delay_pending <= 1'b1;
      end else if (reg_valid) begin
        reg_done <= 1'b1;
      end

      if (weight_pending && wt_ack) begin
        weight_pending <= 1'b0;
        reg_done       <= 1'b1;
      end

      if (delay_pending && dl_ack) begin
        delay_pending <= 1'b0;
        reg_done      <= 1'b1;
      end
    end
  end

  // Access flops, loaded as the bridge presents an access
  logic access_clk;
  logic response_enable;
  logic response_clk;

  gpac_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (reg_valid),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    wt_write  <= reg_write;
    wt_sender <= reg_addr[11:2];
    wt_wdata  <= (reg_wdata[15:0] == 16'd0) ? 16'd1 : reg_wdata[15:0];
  end

  assign dl_sender = wt_sender;

  // Read data
  assign response_enable = reg_valid || (weight_pending && wt_ack) || (delay_pending && dl_ack);

  gpac_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (response_enable),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reg_valid) begin
      reg_rdata <= read_value;
    end else if (weight_pending && wt_ack) begin
      reg_rdata <= {16'd0, wt_rdata};
    end else begin
      reg_rdata <= dl_rdata;
    end
  end

  assign wt_req = weight_pending;
  assign dl_req = delay_pending;

  // Core ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================
  // The bridge holds one access open at a time
  assert property (@(posedge clk) disable iff (!rst_n) !(reg_valid && (weight_pending || delay_pending)));

  // ====================================================================
  // Unused inputs
  // ====================================================================
  logic unused_bits;
  assign unused_bits = ^reg_wdata[31:16];

endmodule
