# ----------------------------------------------------------------------
# cts.tcl    Clock tree and timing repair
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/scan.tcl
flow_begin cts
source [file join flow $::env(BLOCK) clock.tcl]

open_stage place $repair_corners
set_flow_rc
read_flow_sdc
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ======================================================================
# Tree
# ======================================================================
set detached [detach_clock_pins $clock_detached_masters]
clock_tree_synthesis {*}$cts_arguments
hang_clock_pins $detached
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
balance_gated_trees clk $balance_buffer
balance_port_clocks {req_ cpl_ gnt_ ft_ ahb_} $port_clock_window $balance_buffer
foreach line [group_chains_by_clock $scan_chains $scan_in $scan_out $sync_first $chain_arrival_band] {
  puts $line
}

# Restitching joins the scan ports to the chains directly. Its database
# edits leave the estimated parasitics stale, and the buffering stops on
# them (EST-0104) until they are estimated again.
estimate_parasitics -placement
buffer_bare_ports
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $max_displacement

# ======================================================================
# Timing repair
# ======================================================================
# Port budgets count from the tree's mean arrival, so the SDC is read
# again once the tree is there.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_clock_skew

repair_setup -setup_margin $setup_margin -repair_tns $repair_tns -max_utilization $place_max_util
repair_timing -hold -hold_margin $hold_margin -max_utilization $place_max_util
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_endpoints
save_stage cts
stage_report cts
report_paths cts 10
report_path_summary cts 20
report_port_clocks cts {req_ cpl_ gnt_ ft_ ahb_}
flow_end
