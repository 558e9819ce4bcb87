# ----------------------------------------------------------------------
# route.tcl    Detailed routing
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
flow_begin route

open_stage grt $repair_corners
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

set_thread_count [expr {min($::env(THREADS), $route_threads)}]
detailed_route \
  -output_drc [flow_path reports route_drc.rpt] -verbose 1

save_stage route
flow_end
