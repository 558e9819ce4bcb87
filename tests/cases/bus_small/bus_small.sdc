# ----------------------------------------------------------------------
# bus_small.sdc    Constraints of the small bus plan case
# ----------------------------------------------------------------------

create_clock -name clk -period 1205 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_input_delay  480 -clock clk [get_ports {cpl_valid cpl_data[0] gnt_ready ft_in_valid ft_in_data[0]}]
set_output_delay 480 -clock clk [get_ports {cpl_ready gnt_valid gnt_data[0] ft_out_valid ft_out_data[0]}]
