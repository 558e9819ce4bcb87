# ----------------------------------------------------------------------
# scan.tcl    Scan flops and first chains
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/scan.tcl
flow_begin scan

open_stage floorplan $place_corners

set swapped [swap_scan_flops $scan_twins $scan_enable]
set joined  [connect_gate_enables $scan_enable]
puts "scan flops $swapped, clock gates joined to $scan_enable $joined"

# Chains follow names here, and are stitched again by location once the
# cells are placed
foreach line [stitch_chains $scan_chains $scan_in $scan_out $sync_first 0] {
  puts $line
}

read_flow_sdc
check_endpoints

save_stage scan
stage_report scan
flow_end
