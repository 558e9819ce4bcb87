// ----------------------------------------------------------------------
// gpac_rate_ctrl.sv    Aggregate pull rate from filtered delay
// ----------------------------------------------------------------------

module gpac_rate_ctrl
  import gpac_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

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
  // Round-trip gate and cut amount, second multiply
  // ====================================================================
  // Samples arrive at least two cycles apart, so the rate read here
  // already holds the previous sample's result and needs no forwarding.
  logic [RATE_W-1:0]  rate_value;
  logic [DELAY_W-1:0] hold;
  logic               cut_allowed;
  logic               cut_now;
  logic               factor_saturated;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        rate_product;
  logic [23:0]        rate_product_top;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RATE_W-1:0]  cut_amount;

  logic               step_increase;
  logic               step_cut;
  logic [RATE_W-1:0]  step_base;
  logic [RATE_W-1:0]  step_amount;
  logic [RATE_W:0]    step_raised;

  assign cut_allowed      = (hold == '0);
  assign cut_now          = factor_above & cut_allowed;
  assign factor_saturated = (factor_scaled[15:8] != '0);
  assign rate_product     = rate_value * factor_scaled[7:0];
  assign rate_product_top = {rate_value, 8'h00} - {8'h00, rate_value};  // rate x 255
  assign cut_amount       = factor_saturated ? rate_product_top[23:8] : rate_product[23:8];

  // A cut at distance m cycles from the last one is allowed when m >= d,
  // so the gate is loaded with d - 1 and counts down to zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (cut_now) begin
      hold <= (factor_delay == '0) ? '0 : factor_delay - 1'b1;
    end else if (!cut_allowed) begin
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
    step_base   <= rate_value;
    step_amount <= cut_amount;
    step_raised <= {1'b0, rate_value} + {1'b0, cfg_increase_step};
  end

  // ====================================================================
  // New rate and clamp
  // ====================================================================
  // The kept, raised and cut values are each compared with both bounds
  // in parallel, and the operation only selects. With RATE_MIN above
  // RATE_MAX the minimum wins.
  logic [RATE_W-1:0]  cut_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RATE_W+1:0]  cut_over_min;
  logic [RATE_W+1:0]  cut_under_max;
  /* verilator lint_on UNUSEDSIGNAL */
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

  assign cut_value      = step_base - step_amount;
  assign cut_over_min   = {2'b00, step_base} - {2'b00, step_amount} - {2'b00, cfg_rate_min};
  assign cut_under_max  = {2'b00, cfg_rate_max} - {2'b00, step_base} + {2'b00, step_amount};
  assign cut_below      = cut_over_min[RATE_W+1];
  assign cut_above      = cut_under_max[RATE_W+1];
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
      candidate = cut_value;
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
