# ----------------------------------------------------------------------
# finish.tcl    Fill and final views
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
flow_begin finish

open_stage route $repair_corners

filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose
check_vt_share

save_stage finish
stage_report finish
flow_end
