# ----------------------------------------------------------------------
# sourced_func.sdc    Small case constraints that source procedures
# ----------------------------------------------------------------------

source tests/cases/views_small/arrival.tcl

create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [get_clocks clk]

set clk_ref [at_mean_arrival clk]
set_input_delay  {*}$clk_ref -max 200 [get_ports {in_a in_b[*]}]
set_output_delay {*}$clk_ref -max 200 [get_ports {out_y out_z}]
