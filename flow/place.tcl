# ----------------------------------------------------------------------
# place.tcl    Global placement, scan stitching, repair, legalization
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/scan.tcl
flow_begin place

open_stage pdn $place_corners
set_flow_rc
read_flow_sdc
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# ======================================================================
# Global placement
# ======================================================================
global_placement -timing_driven -routability_driven -density $place_density

# ======================================================================
# Scan chains by location
# ======================================================================
foreach line [stitch_chains $scan_chains $scan_in $scan_out $sync_first 1] {
  puts $line
}

# ======================================================================
# Repair
# ======================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Setup repair at the slow corner, worst paths first. SLVT cells are
# allowed here and counted against their share at the end of the flow.
repair_timing -setup -setup_margin $setup_margin -repair_tns $place_repair_tns -max_utilization $place_max_util
global_connect
check_supplies

# ======================================================================
# Legalization
# ======================================================================
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_endpoints
save_stage place
write_def [flow_path place.def]
stage_report place
report_paths place 10
report_path_summary place 20
flow_end
