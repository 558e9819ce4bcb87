# ----------------------------------------------------------------------
# place.tcl    Repair and legalization of the placed block
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
flow_begin place

open_stage gpl $place_corners
set_flow_rc
read_flow_sdc
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# ======================================================================
# Repair
# ======================================================================
# The port buffers were inserted before global placement
set block [ord::get_db_block]
estimate_parasitics -placement
repair_design_all

# Setup repair at the slow corner, worst paths first. SLVT cells are
# allowed here and counted against their share at the end of the flow.
repair_timing -setup -setup_margin $setup_margin -repair_tns $place_repair_tns -max_utilization $place_max_util
global_connect
check_supplies

# ======================================================================
# Legalization
# ======================================================================
# The port cells held beside their pins since global placement may have
# grown in repair. From here on legalization may move them, and it moves a
# legal cell not at all and an overlapping one by the least amount.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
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
