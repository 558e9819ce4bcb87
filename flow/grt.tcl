# ----------------------------------------------------------------------
# grt.tcl    Global routing and repair on its parasitics
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
flow_begin grt

open_stage cts $repair_corners
set_flow_rc
set ::clock_tree_built 1
read_flow_sdc
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ======================================================================
# Routing
# ======================================================================
# The router's layer assignment favours the lower layers, and M2 and M3
# have three to four times the resistance of M6 and M7. Resistance-aware
# assignment moves the timing-critical nets up.
global_route -congestion_report_file [flow_path reports grt_congestion.rpt] -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage $grt_critical_nets
estimate_parasitics -global_routing

# ======================================================================
# Repair
# ======================================================================
# The repairs run on global-route parasitics. Each legalization after
# them is bracketed by incremental routing, so only moved nets reroute.
# Routed wires load a net more than the global route's estimate: R17 had
# 5 pins over the slew limit here and 92 after detailed routing (495 ps
# on the 80 loads of one placement buffer), so the repair keeps a margin.
repair_design_all -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental

repair_setup -setup_margin $setup_margin -repair_tns $repair_tns -max_utilization $place_max_util
repair_timing -hold -hold_margin $hold_margin -max_utilization $place_max_util
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file [flow_path reports grt_congestion_repaired.rpt]
global_connect
check_supplies

estimate_parasitics -global_routing
save_stage grt
stage_report grt
report_paths grt 10
report_path_summary grt 20
report_port_clocks grt {req_ cpl_ gnt_ ft_ ahb_}
flow_end
