// ----------------------------------------------------------------------
// gpac_delay_filter.sv    Per-sender delay history, average and base
// ----------------------------------------------------------------------

module gpac_delay_filter
  import gpac_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Samples from the completion ingest
  input  logic                smp_valid,
  input  logic [SENDER_W-1:0] smp_sender,
  input  logic [DELAY_W-1:0]  smp_delay,
  output logic                smp_stall,

  input  logic [GAIN_W-1:0]   cfg_ewma_gain,

  // Updates to the rate controller
  output logic                upd_valid,
  output logic [DELAY_W-1:0]  upd_delay,
  output logic [DELAY_W-1:0]  upd_average,

  // Delay readout
  input  logic                dl_req,
  input  logic [SENDER_W-1:0] dl_sender,
  output logic                dl_ack,
  output logic [31:0]         dl_rdata,

  output logic                init_done
);

  // ====================================================================
  // Sizes and reset contents
  // ====================================================================
  localparam int BANKS    = 4;
  localparam int SAMPLES  = 8;
  localparam int PAIRS    = SAMPLES * (SAMPLES - 1) / 2;
  localparam int DL_WAIT  = 8;

  localparam logic [127:0] INIT_SAMPLES = '1;
  localparam logic [127:0] INIT_SLICE   = {4{16'h0000, 16'hFFFF}};

  typedef logic [127:0] row_t;

  // ====================================================================
  // Initialization pass
  // ====================================================================
  logic       init_busy;
  logic [7:0] init_row;
  logic       init_done_q;

  // The pass registers run on the free clock. A gate could take the
  // reset only from a flop, one edge late, because the reset is asserted
  // at any time, and a reset of a single edge (test mode) would then miss
  // them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy   <= 1'b1;
      init_row    <= '0;
      init_done_q <= 1'b0;
    end else if (init_busy) begin
      init_row <= init_row + 1'b1;
      if (init_row == 8'hFF) begin
        init_busy   <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // ====================================================================
  // Declarations
  // ====================================================================
  logic                sample_ce    [BANKS];
  logic                sample_we    [BANKS];
  logic [7:0]          sample_addr  [BANKS];
  row_t                sample_wdata [BANKS];
  row_t                sample_rdata [BANKS];

  logic                slice_ce;
  logic                slice_we;
  logic [7:0]          slice_addr;
  row_t                slice_wdata;
  row_t                slice_rdata;

  // Read stage
  logic                s1_valid;
  logic [SENDER_W-1:0] s1_sender;
  logic [DELAY_W-1:0]  s1_delay;
  logic [GAIN_W-1:0]   s1_gain;

  // Merge stage
  logic                s2_valid;
  logic [SENDER_W-1:0] s2_sender;
  logic [DELAY_W-1:0]  s2_delay;
  logic [8:0]          s2_keep_gain;
  logic [23:0]         s2_gain_delay_sum;
  logic [23:0]         s2_gain_delay_carry;
  row_t                s2_samples_read;
  row_t                s2_slice_read;
  logic [1:0]          s2_samples_fwd;
  logic [1:0]          s2_slice_fwd;
  logic [31:0]         s2_lane;

  // Result stage
  logic                s3_valid;
  logic [SENDER_W-1:0] s3_sender;
  logic [DELAY_W-1:0]  s3_delay;
  row_t                s3_samples;
  row_t                s3_slice;
  logic [PAIRS-1:0]    s3_order;
  logic [23:0]         s3_gain_sum;
  logic [23:0]         s3_gain_carry;
  logic                s3_first;
  logic [SAMPLES-1:0]  winner;
  logic [DELAY_W-1:0]  base_new;
  logic [23:0]         average_sum;
  logic [DELAY_W-1:0]  average_new;
  row_t                slice_new;

  // Results not yet safe to read back from the macros, newest in [0]
  logic [1:0]          hist_valid;
  logic [1:0]          hist_written;
  logic [SENDER_W-1:0] hist_sender  [2];
  row_t                hist_samples [2];
  row_t                hist_slice   [2];

  logic                upd_valid_q;

  // Readout
  logic                dl_busy;
  logic                dl_issue_q;
  logic [1:0]          dl_lane_q;
  logic [3:0]          dl_wait;
  logic                stall_q;
  logic                dl_ack_q;
  logic [31:0]         dl_rdata_q;

  // ====================================================================
  // Macro access
  // ====================================================================
  // A sample read always goes first. The write-back of the newest
  // result waits one cycle when a read takes its cycle, and a readout
  // only uses a cycle with neither.
  logic                write_now;
  logic                dl_go;

  always_comb begin
    write_now = !init_busy && hist_valid[0] && !hist_written[0] && !smp_valid;
    dl_go     = !init_busy && dl_req && !dl_busy && !smp_valid && !write_now;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sample_ce[b]    = 1'b0;
      sample_we[b]    = 1'b0;
      sample_addr[b]  = '0;
      sample_wdata[b] = '0;
      if (init_busy) begin
        sample_ce[b]    = 1'b1;
        sample_we[b]    = 1'b1;
        sample_addr[b]  = init_row;
        sample_wdata[b] = INIT_SAMPLES;
      end else if (smp_valid && smp_sender[9:8] == 2'(b)) begin
        sample_ce[b]    = 1'b1;
        sample_addr[b]  = smp_sender[7:0];
      end else if (write_now && hist_sender[0][9:8] == 2'(b)) begin
        sample_ce[b]    = 1'b1;
        sample_we[b]    = 1'b1;
        sample_addr[b]  = hist_sender[0][7:0];
        sample_wdata[b] = hist_samples[0];
      end
    end

    slice_ce    = 1'b0;
    slice_we    = 1'b0;
    slice_addr  = '0;
    slice_wdata = '0;
    if (init_busy) begin
      slice_ce    = 1'b1;
      slice_we    = 1'b1;
      slice_addr  = init_row;
      slice_wdata = INIT_SLICE;
    end else if (smp_valid) begin
      slice_ce    = 1'b1;
      slice_addr  = smp_sender[9:2];
    end else if (write_now) begin
      slice_ce    = 1'b1;
      slice_we    = 1'b1;
      slice_addr  = hist_sender[0][9:2];
      slice_wdata = hist_slice[0];
    end else if (dl_go) begin
      slice_ce    = 1'b1;
      slice_addr  = dl_sender[9:2];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    gpac_sram_256x128 u_samples (
      .clk   (clk),
      .ce    (sample_ce[b]),
      .we    (sample_we[b]),
      .addr  (sample_addr[b]),
      .wdata (sample_wdata[b]),
      .rdata (sample_rdata[b])
    );
  end

  gpac_sram_256x128 u_slice (
    .clk   (clk),
    .ce    (slice_ce),
    .we    (slice_we),
    .addr  (slice_addr),
    .wdata (slice_wdata),
    .rdata (slice_rdata)
  );

  // ====================================================================
  // Read stage
  // ====================================================================
  // Pick the forwarding source for the merge stage now. A result counts
  // when its write-back was not in the macro by this sample's read.
  logic                near_live;
  logic [SENDER_W-1:0] near_sender;
  logic                far_live;
  logic [SENDER_W-1:0] far_sender;
  logic [1:0]          samples_fwd;
  logic [1:0]          slice_fwd;
  logic [31:0]         lane_near;
  logic [31:0]         lane_far;
  logic [31:0]         lane_read;
  logic [31:0]         lane_pick;

  always_comb begin
    if (s3_valid) begin
      near_live   = 1'b1;
      near_sender = s3_sender;
      far_live    = hist_valid[0] && !hist_written[0];
      far_sender  = hist_sender[0];
    end else begin
      near_live   = hist_valid[0] && !hist_written[0];
      near_sender = hist_sender[0];
      far_live    = hist_valid[1] && !hist_written[1];
      far_sender  = hist_sender[1];
    end
    samples_fwd[0] = near_live && (near_sender == s1_sender);
    samples_fwd[1] = far_live && (far_sender == s1_sender) && !samples_fwd[0];
    slice_fwd[0]   = near_live && (near_sender[9:2] == s1_sender[9:2]);
    slice_fwd[1]   = far_live && (far_sender[9:2] == s1_sender[9:2]) && !slice_fwd[0];

    // The sender's own {A, B}, chosen here so that the average multiply
    // in the merge stage starts from a flop
    if (!s3_valid) begin
      lane_near = hist_slice[0][32*s1_sender[1:0] +: 32];
    end else if (s3_sender[1:0] == s1_sender[1:0]) begin
      lane_near = {average_new, base_new};
    end else begin
      lane_near = s3_slice[32*s1_sender[1:0] +: 32];
    end
    lane_far  = s3_valid ? hist_slice[0][32*s1_sender[1:0] +: 32] : hist_slice[1][32*s1_sender[1:0] +: 32];
    lane_read = slice_rdata[32*s1_sender[1:0] +: 32];
    lane_pick = slice_fwd[0] ? lane_near : slice_fwd[1] ? lane_far : lane_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= smp_valid && !init_busy;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // g x d is reduced to a sum and a carry row here and added only in the
  // result stage, so that neither multiply stage carries a full adder.
  logic [23:0] delay_rows [8];
  logic [23:0] delay_tree [10];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      delay_rows[k] = 24'({16{s1_gain[k]}} & s1_delay) << k;
    end
    {delay_tree[0], delay_tree[1]} = compress(delay_rows[0], delay_rows[1], delay_rows[2]);
    {delay_tree[2], delay_tree[3]} = compress(delay_rows[3], delay_rows[4], delay_rows[5]);
    {delay_tree[4], delay_tree[5]} = compress(delay_tree[0], delay_tree[1], delay_tree[2]);
    {delay_tree[6], delay_tree[7]} = compress(delay_tree[3], delay_rows[6], delay_rows[7]);
    {delay_tree[8], delay_tree[9]} = compress(delay_tree[4], delay_tree[5], delay_tree[6]);
  end

  always_ff @(posedge clk) begin
    s1_sender           <= smp_sender;
    s1_delay            <= smp_delay;
    s1_gain             <= cfg_ewma_gain;

    s2_sender           <= s1_sender;
    s2_delay            <= s1_delay;
    s2_keep_gain        <= 9'd256 - {1'b0, s1_gain};
    {s2_gain_delay_sum, s2_gain_delay_carry} <= compress(delay_tree[8], delay_tree[9], delay_tree[7]);
    s2_samples_read <= sample_rdata[s1_sender[9:8]];
    s2_slice_read   <= slice_rdata;
    s2_samples_fwd  <= samples_fwd;
    s2_slice_fwd    <= slice_fwd;
    s2_lane         <= lane_pick;
  end

  // ====================================================================
  // Merge stage
  // ====================================================================
  // The average is computed as ((256 - g) x A + g x d) >> 8, which equals
  // A + ((g x (d - A)) >>> 8) and never goes negative. Both products stay
  // in carry-save form until the result stage.
  row_t                samples_old;
  row_t                slice_old;
  row_t                samples_new;
  logic [DELAY_W-1:0]  average_old;
  logic [DELAY_W-1:0]  base_old;
  logic [PAIRS-1:0]    order;

  always_comb begin
    samples_old = s2_samples_fwd[0] ? hist_samples[0]
                : s2_samples_fwd[1] ? hist_samples[1]
                :                     s2_samples_read;
    slice_old   = s2_slice_fwd[0]   ? hist_slice[0]
                : s2_slice_fwd[1]   ? hist_slice[1]
                :                     s2_slice_read;

    average_old = s2_lane[31:16];
    base_old    = s2_lane[15:0];

    // Shift in, newest in [15:0]
    samples_new = {samples_old[111:0], s2_delay};

    // Pairwise order, bit set when the lower index is not above the higher
    begin
      int k;
      k = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        for (int j = i + 1; j < SAMPLES; j++) begin
          order[k] = samples_new[16*i +: 16] <= samples_new[16*j +: 16];
          k++;
        end
      end
    end
  end

  logic [23:0] average_rows [9];
  logic [23:0] average_tree [16];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      average_rows[k] = 24'({16{s2_keep_gain[k]}} & average_old) << k;
    end
    {average_tree[0],  average_tree[1]}  = compress(average_rows[0], average_rows[1], average_rows[2]);
    {average_tree[2],  average_tree[3]}  = compress(average_rows[3], average_rows[4], average_rows[5]);
    {average_tree[4],  average_tree[5]}  = compress(average_rows[6], average_rows[7], average_rows[8]);
    {average_tree[6],  average_tree[7]}  = compress(average_tree[0], average_tree[1], average_tree[2]);
    {average_tree[8],  average_tree[9]}  = compress(average_tree[3], average_tree[4], average_tree[5]);
    {average_tree[10], average_tree[11]} = compress(average_tree[6], average_tree[7], s2_gain_delay_sum);
    {average_tree[12], average_tree[13]} = compress(average_tree[8], average_tree[9], s2_gain_delay_carry);
    {average_tree[14], average_tree[15]} = compress(average_tree[10], average_tree[11], average_tree[12]);
  end

  always_ff @(posedge clk) begin
    s3_sender       <= s2_sender;
    s3_delay        <= s2_delay;
    s3_samples      <= samples_new;
    s3_slice        <= slice_old;
    s3_order        <= order;
    {s3_gain_sum, s3_gain_carry} <= compress(average_tree[14], average_tree[15], average_tree[13]);
    s3_first        <= base_old == 16'hFFFF;
  end

  // ====================================================================
  // Result stage
  // ====================================================================

  always_comb begin
    // Minimum, lowest index on a tie
    winner = '1;
    begin
      int k;
      k = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        for (int j = i + 1; j < SAMPLES; j++) begin
          if (s3_order[k]) begin
            winner[j] = 1'b0;
          end else begin
            winner[i] = 1'b0;
          end
          k++;
        end
      end
    end
    base_new = '0;
    for (int i = 0; i < SAMPLES; i++) begin
      base_new = base_new | (s3_samples[16*i +: 16] & {16{winner[i]}});
    end

    average_sum = s3_gain_sum + s3_gain_carry;
    average_new = s3_first ? s3_delay : average_sum[23:8];

    // Lane written through constant selects. A variable part-select on the
    // left reaches simulation as a negative-base select that Verilator misreads.
    slice_new = s3_slice;
    for (int lane = 0; lane < 4; lane++) begin
      if (s3_sender[1:0] == 2'(lane)) begin
        slice_new[32*lane +: 32] = {average_new, base_new};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid_q  <= 1'b0;
      hist_valid   <= '0;
      hist_written <= '0;
    end else begin
      upd_valid_q <= s3_valid;
      if (s3_valid) begin
        hist_valid   <= {hist_valid[0], 1'b1};
        hist_written <= {hist_written[0] || write_now, 1'b0};
      end else begin
        hist_written[0] <= hist_written[0] || write_now;
      end
    end
  end

  // Result registers, clocked with every result. Each row is cut into
  // 32-bit words, one gate a word.
  logic update_clk;
  logic sender_clk;

  gpac_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  gpac_clock_gate u_sender_gate (
    .clk     (clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (sender_clk)
  );

  always_ff @(posedge update_clk) begin
    upd_delay   <= s3_delay;
    upd_average <= average_new;
  end

  always_ff @(posedge sender_clk) begin
    hist_sender[0] <= s3_sender;
    hist_sender[1] <= hist_sender[0];
  end

  for (genvar w = 0; w < 4; w++) begin : g_hist_word
    logic        samples_near_clk;
    logic        samples_far_clk;
    logic        slice_near_clk;
    logic        slice_far_clk;
    logic [31:0] samples_near;
    logic [31:0] samples_far;
    logic [31:0] slice_near;
    logic [31:0] slice_far;

    gpac_clock_gate u_samples_near_gate (
      .clk     (clk),
      .enable  (s3_valid),
      .scan_en (scan_en),
      .gclk    (samples_near_clk)
    );

    gpac_clock_gate u_samples_far_gate (
      .clk     (clk),
      .enable  (s3_valid),
      .scan_en (scan_en),
      .gclk    (samples_far_clk)
    );

    gpac_clock_gate u_slice_near_gate (
      .clk     (clk),
      .enable  (s3_valid),
      .scan_en (scan_en),
      .gclk    (slice_near_clk)
    );

    gpac_clock_gate u_slice_far_gate (
      .clk     (clk),
      .enable  (s3_valid),
      .scan_en (scan_en),
      .gclk    (slice_far_clk)
    );

    always_ff @(posedge samples_near_clk) begin
      samples_near <= s3_samples[32*w +: 32];
    end

    always_ff @(posedge samples_far_clk) begin
      samples_far <= samples_near;
    end

    always_ff @(posedge slice_near_clk) begin
      slice_near <= slice_new[32*w +: 32];
    end

    always_ff @(posedge slice_far_clk) begin
      slice_far <= slice_near;
    end

    assign hist_samples[0][32*w +: 32] = samples_near;
    assign hist_samples[1][32*w +: 32] = samples_far;
    assign hist_slice[0][32*w +: 32]   = slice_near;
    assign hist_slice[1][32*w +: 32]   = slice_far;
  end

  // ====================================================================
  // Delay readout
  // ====================================================================
  // After DL_WAIT cycles without a free cycle, stall the samples until
  // one appears. While the stall holds, the next cycle's use of the slice
  // is known from the write-back state alone, and the stall is dropped a
  // cycle early. The readout then costs the completion path one two-cycle
  // slot instead of one and a half.
  logic dl_waiting;
  logic free_next;

  assign dl_waiting = dl_req && !dl_busy && !dl_go && !init_busy;
  assign free_next  = !s3_valid && (!hist_valid[0] || hist_written[0] || write_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_busy    <= 1'b0;
      dl_issue_q <= 1'b0;
      dl_wait    <= '0;
      stall_q    <= 1'b0;
      dl_ack_q   <= 1'b0;
    end else begin
      if (dl_go) begin
        dl_busy <= 1'b1;
      end else if (!dl_req) begin
        dl_busy <= 1'b0;
      end
      dl_issue_q <= dl_go;
      dl_ack_q   <= dl_issue_q;
      if (dl_waiting) begin
        if (dl_wait != 4'(DL_WAIT)) begin
          dl_wait <= dl_wait + 1'b1;
        end
      end else begin
        dl_wait <= '0;
      end
      stall_q <= dl_waiting && (dl_wait >= 4'(DL_WAIT - 1)) && !(stall_q && free_next);
    end
  end

  // Two lane bits are not worth a gate
  always_ff @(posedge clk) begin
    if (dl_go) begin
      dl_lane_q <= dl_sender[1:0];
    end
  end

  logic readout_clk;

  gpac_clock_gate u_readout_gate (
    .clk     (clk),
    .enable  (dl_issue_q),
    .scan_en (scan_en),
    .gclk    (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    dl_rdata_q <= slice_rdata[32*dl_lane_q +: 32];
  end

  assign upd_valid = upd_valid_q && rst_n;
  assign smp_stall = stall_q;
  assign dl_ack    = dl_ack_q;
  assign dl_rdata  = dl_rdata_q;

  // ====================================================================
  // Checks
  // ====================================================================
  logic smp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(smp_valid && smp_valid_q))
    else $error("samples on consecutive cycles");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(smp_valid && init_busy))
    else $error("sample during the initialization pass");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(s3_valid && hist_valid[0] && !hist_written[0] && !write_now))
    else $error("result retired before its write-back");

  logic unused_ok;
  assign unused_ok = ^{samples_old[127:112], average_sum[7:0]};

endmodule
