// ----------------------------------------------------------------------
// gpac_rate_ctrl.sv    Aggregate pull rate from filtered delay
// ----------------------------------------------------------------------

module gpac_rate_ctrl
  import gpac_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Filter updates
  input  logic               upd_valid,
  input  logic [DELAY_W-1:0] upd_delay,
  input  logic [DELAY_W-1:0] upd_average,

  // Configuration
  input  logic [15:0]        cfg_target_delay,
  input  logic [15:0]        cfg_increase_step,
  input  logic [GAIN_W-1:0]  cfg_cut_gain,
  input  logic [RATE_W-1:0]  cfg_rate_min,
  input  logic [RATE_W-1:0]  cfg_rate_max,

  // Rate and events
  output logic [RATE_W-1:0]  rate,
  output logic               ev_rate_increase,
  output logic               ev_rate_cut
);

  // ====================================================================
  // Station west to centre
  // ====================================================================
  logic               station_valid;
  logic [DELAY_W-1:0] station_delay;
  logic [DELAY_W-1:0] station_average;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    station_delay   <= upd_delay;
    station_average <= upd_average;
  end

  // ====================================================================
  // Excess over the target
  // ====================================================================
  logic [DELAY_W:0]   difference;
  logic               excess_below;
  logic               excess_above;
  logic [DELAY_W-1:0] excess_value;
  logic [DELAY_W-1:0] excess_delay;

  assign difference = {1'b0, station_average} - {1'b0, cfg_target_delay};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_below <= 1'b0;
      excess_above <= 1'b0;
    end else begin
      excess_below <= station_valid & difference[DELAY_W];
      excess_above <= station_valid & ~difference[DELAY_W] & (difference[DELAY_W-1:0] != '0);
    end
  end

  always_ff @(posedge clk) begin
    excess_value <= difference[DELAY_W-1:0];
    excess_delay <= station_delay;
  end

  // ====================================================================
  // Cut factor, first multiply
  // ====================================================================
  // The product is kept whole here. Its saturation to 255 is resolved
  // beside the second multiply, so that neither stage carries both.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        gain_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               factor_below;
  logic               factor_above;
  logic [15:0]        factor_scaled;
  logic [DELAY_W-1:0] factor_delay;

  assign gain_product = cfg_cut_gain * excess_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_below <= 1'b0;
      factor_above <= 1'b0;
    end else begin
      factor_below <= excess_below;
      factor_above <= excess_above;
    end
  end

  always_ff @(posedge clk) begin
    factor_scaled <= gain_product[23:8];
    factor_delay  <= excess_delay;
  end

  // ====================================================================
  // Round-trip gate and cut rate, second multiply
  // ====================================================================
  // Samples arrive at least two cycles apart, so the rate read here
  // already holds the previous sample's result and needs no forwarding.
  // The cut rate R - ((R x f) >> 8) is formed here whole, as
  // (R x (255 - f) + R + 255) >> 8. The two extra rows join the partial
  // products in one carry-save tree with one adder after it, and the
  // clamp stage compares the result with each bound directly. A factor
  // of 256 or more saturates to 255, which leaves (R + 255) >> 8, and
  // that case is selected after the tree.
  logic [RATE_W-1:0]  rate_value;
  logic [DELAY_W-1:0] hold;
  logic               cut_allowed;
  logic               cut_now;
  logic               factor_saturated;
  logic [7:0]         factor_rest;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        cut_sum;
  logic [RATE_W:0]    cut_floor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RATE_W-1:0]  cut_value;

  logic               step_increase;
  logic               step_cut;
  logic [RATE_W-1:0]  step_cut_value;
  logic [RATE_W:0]    step_raised;

  assign cut_allowed      = (hold == '0);
  assign cut_now          = factor_above & cut_allowed;
  assign factor_saturated = (factor_scaled[15:8] != '0);
  assign factor_rest      = ~factor_scaled[7:0];
  assign cut_floor        = {1'b0, rate_value} + 17'd255;

  logic [23:0] cut_rows [10];
  logic [23:0] cut_tree [16];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      cut_rows[k] = 24'({RATE_W{factor_rest[k]}} & rate_value) << k;
    end
    cut_rows[8] = 24'(rate_value);
    cut_rows[9] = 24'd255;
    {cut_tree[0],  cut_tree[1]}  = compress(cut_rows[0], cut_rows[1], cut_rows[2]);
    {cut_tree[2],  cut_tree[3]}  = compress(cut_rows[3], cut_rows[4], cut_rows[5]);
    {cut_tree[4],  cut_tree[5]}  = compress(cut_rows[6], cut_rows[7], cut_rows[8]);
    {cut_tree[6],  cut_tree[7]}  = compress(cut_tree[0], cut_tree[1], cut_tree[2]);
    {cut_tree[8],  cut_tree[9]}  = compress(cut_tree[3], cut_tree[4], cut_tree[5]);
    {cut_tree[10], cut_tree[11]} = compress(cut_tree[6], cut_tree[7], cut_tree[8]);
    {cut_tree[12], cut_tree[13]} = compress(cut_tree[9], cut_rows[9], cut_tree[10]);
    {cut_tree[14], cut_tree[15]} = compress(cut_tree[11], cut_tree[12], cut_tree[13]);
    cut_sum = cut_tree[14] + cut_tree[15];
  end

  assign cut_value = factor_saturated ? {7'h00, cut_floor[RATE_W:8]} : cut_sum[23:8];

  // A cut at distance m cycles from the last one is allowed when m >= d,
  // so the gate is loaded with d - 1 and counts down to zero. Its clock
  // runs only while it counts, at a cut and in reset.
  // The reset term comes from a flop, because the reset is asserted at
  // any time and must not reach the gate's latch. The count is then
  // held at zero one edge past the reset.
  logic hold_enable;
  logic hold_clk;
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  assign hold_enable = !cut_allowed || factor_above || reset_q;

  gpac_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_enable),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n || reset_q) begin
      hold <= '0;
    end else if (cut_now) begin
      hold <= (factor_delay == '0) ? '0 : factor_delay - 1'b1;
    end else begin
      hold <= hold - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_increase <= 1'b0;
      step_cut      <= 1'b0;
    end else begin
      step_increase <= factor_below;
      step_cut      <= cut_now;
    end
  end

  always_ff @(posedge clk) begin
    step_cut_value <= cut_value;
    step_raised    <= {1'b0, rate_value} + {1'b0, cfg_increase_step};
  end

  // ====================================================================
  // New rate and clamp
  // ====================================================================
  // The kept, raised and cut values are each compared with both bounds
  // in parallel, and the operation only selects. With RATE_MIN above
  // RATE_MAX the minimum wins.
  logic               cut_below;
  logic               cut_above;
  logic               raised_below;
  logic               raised_above;
  logic               kept_below;
  logic               kept_above;
  logic               bounds_crossed;
  logic [RATE_W-1:0]  candidate;
  logic               below_min;
  logic               above_max;
  logic [RATE_W-1:0]  rate_next;

  assign cut_below      = (step_cut_value < cfg_rate_min);
  assign cut_above      = (step_cut_value > cfg_rate_max);
  assign raised_below   = (step_raised < {1'b0, cfg_rate_min});
  assign raised_above   = (step_raised > {1'b0, cfg_rate_max});
  assign kept_below     = (rate_value < cfg_rate_min);
  assign kept_above     = (rate_value > cfg_rate_max);
  assign bounds_crossed = (cfg_rate_min > cfg_rate_max);

  always_comb begin
    if (step_increase) begin
      candidate = step_raised[RATE_W-1:0];
      below_min = raised_below;
      above_max = raised_above;
    end else if (step_cut) begin
      candidate = step_cut_value;
      below_min = cut_below;
      above_max = cut_above;
    end else begin
      candidate = rate_value;
      below_min = kept_below;
      above_max = kept_above;
    end
  end

  always_comb begin
    if (below_min || bounds_crossed) begin
      rate_next = cfg_rate_min;
    end else if (above_max) begin
      rate_next = cfg_rate_max;
    end else begin
      rate_next = candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_value       <= RESET_RATE_MAX;
      ev_rate_increase <= 1'b0;
      ev_rate_cut      <= 1'b0;
    end else begin
      rate_value       <= rate_next;
      ev_rate_increase <= step_increase;
      ev_rate_cut      <= step_cut;
    end
  end

  assign rate = rate_value;

  // ====================================================================
  // Assertions
  // ====================================================================
  upd_spacing : assert property (@(posedge clk) disable iff (!rst_n) !(upd_valid && station_valid));

endmodule
