# ----------------------------------------------------------------------
# gorse_pac.limits.toml    Specification limits of the Gorse-PAC block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000            # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3           # per rail

[routing]
top_layer = "M7"          # M8 and M9 carry power only

# ----------------------------------------------------------------------
# Macro power for the drop analysis
# ----------------------------------------------------------------------

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64  = 1.0
fakeram7_256x34 = 1.0
fakeram7_256x32 = 1.0

# ----------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.205
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------
# Port budgets, in percent of the port's clock period
# ----------------------------------------------------------------------

# Grants: the transmit engine sits beyond the receive buffer
[[timing.port]]
name       = ["gnt_*"]
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 65]

# Completions: the receive parser abuts
[[timing.port]]
name       = ["cpl_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["ft_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["req_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["ahb_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------

# Sustained workload: one grant and one completion every two cycles
[[goal]]
figure = "bench_grant_interval_cycles"
max    = 2.0

[[goal]]
figure = "bench_completion_interval_cycles"
max    = 2.0

# Completion at the west edge to the next grant at the east edge
[[goal]]
figure = "bench_max_loop_cycles"
max    = 19

# Feedthrough latency, exactly two cycles
[[goal]]
figure = "bench_min_feedthrough_cycles"
min    = 2

[[goal]]
figure = "bench_max_feedthrough_cycles"
max    = 2

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze from 53% starting utilization
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 64120

# 5:2 rectangle, long side east-west
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 2.49
max    = 2.51
