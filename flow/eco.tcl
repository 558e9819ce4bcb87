# ----------------------------------------------------------------------
# eco.tcl    ECO round and final views of the block
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
flow_begin eco

# The final database, DEF and netlist are written before any extraction
# in this session, since extract_parasitics drops the router's patches.
proc write_final {} {
  check_placement -verbose
  check_vt_share
  save_stage eco
  write_db  [flow_path final.odb]
  write_def [flow_path final.def]
  write_verilog [flow_path final.v]
}

# Timing of the final block on its own extracted wires, read back for
# each corner. Without the read-back, R2's report gave +85.7 ps where
# sign-off found -150.5 ps on the same wires.
proc report_final {} {
  extract_parasitics -ext_model_file [platform_path rcx_patterns.rules]
  write_spef [flow_path final.spef]
  foreach corner $::repair_corners {
    read_spef -corner $corner [flow_path final.spef]
  }
  stage_report eco
  report_paths eco 20
}

open_stage finish $repair_corners

set_flow_rc
set ::clock_tree_built 1
read_flow_sdc
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# ECO_ROUNDS=0 writes the finished block as the final one, for a sign-off
# run that cannot wait for another detailed route
if {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) == 0} {
  write_final
  report_final
  flow_end
  exit
}

# Parasitics of the finished block: from sign-off when given, else from
# the extract stage, which runs in a session of its own
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : [flow_path finish.spef]}]
foreach corner $repair_corners {
  read_spef -corner $corner [string map [list CORNER $corner] $spef]
}

# ======================================================================
# Edits
# ======================================================================
# Only new and resized cells move: the rest stay locked through
# legalization.
remove_fillers
set block [ord::get_db_block]
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set unchanged [$inst getName] [$inst getMaster]
  }
}
global_route -start_incremental
source [file join flow $::env(BLOCK) eco.tcl]

set locked {}
dict for {name master} $unchanged {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getMaster] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
global_route -end_incremental

# ======================================================================
# Routing and fill
# ======================================================================
set_thread_count [expr {min($::env(THREADS), $route_threads)}]
detailed_route \
  -output_drc [flow_path reports eco_drc.rpt]
filler_placement $fill_cells
global_connect
check_supplies

write_final
report_final
flow_end
