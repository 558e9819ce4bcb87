# ----------------------------------------------------------------------
# route.tcl    Detailed routing
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/route_passes.tcl
flow_begin route

open_stage grt $repair_corners
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

set_thread_count $::env(THREADS)
route_in_passes [flow_path reports route_drc.rpt] 1

save_stage route
flow_end
