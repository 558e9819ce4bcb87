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
write_db  [flow_path final.odb]
write_def [flow_path final.def]
write_verilog [flow_path final.v]
flow_end
