# ----------------------------------------------------------------------
# pdn.tcl    Power grid
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
flow_begin pdn

open_stage scan $place_corners

source [file join flow $::env(BLOCK) pdn.tcl]
pdngen
global_connect

# ======================================================================
# Checks
# ======================================================================
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
stage_report pdn
flow_end
