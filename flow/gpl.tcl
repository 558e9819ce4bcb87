# ----------------------------------------------------------------------
# gpl.tcl    Edge stages, global placement and scan stitching
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/scan.tcl
flow_begin gpl

open_stage pdn $place_corners
set_flow_rc
read_flow_sdc
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# ======================================================================
# Port buffers and the stages at the edges
# ======================================================================
# Every switching port gets its buffer before the edge stages are held,
# so that the buffers of the held ports stand beside their pins too
buffer_ports -inputs -outputs
source [file join flow $::env(BLOCK) edges.tcl]

# ======================================================================
# Global placement
# ======================================================================
global_placement -timing_driven -routability_driven -density $place_density

# Synthesis maps every constant to one tie cell, whose net then spans
# the die (R17: 0.99 ns of slew on the reset synchronizers). Each load
# gets a tie cell of its own beside it.
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# ======================================================================
# Scan chains by location
# ======================================================================
foreach line [stitch_chains $scan_chains $scan_in $scan_out $sync_first 1] {
  puts $line
}

estimate_parasitics -placement
check_endpoints
save_stage gpl
stage_report gpl
report_path_summary gpl 20
flow_end
