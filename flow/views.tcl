# ----------------------------------------------------------------------
# views.tcl    Hand-off views of the block, one corner or mode
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
set view $::env(VIEW)
flow_begin views_$view
file mkdir [flow_path views]

# ======================================================================
# Constraints of the shift mode
# ======================================================================
# The written SDC holds the port budgets as numbers, taken from the
# routed tree, so it reads without the sign-off helpers.
if {$view eq "shift"} {
  open_stage final [list [lindex $repair_corners 0]]
  set ::clock_tree_built 1
  source $::sdc_shift
  write_sdc -digits 3 [flow_path views $::env(BLOCK)_shift.sdc]
  flow_end
  exit
}

# ======================================================================
# One corner
# ======================================================================
# One corner a session: with both loaded, the fast timing model takes
# the slow corner's clock-to-output and hides hold misses at the top.
open_stage final [list $view]
set_flow_rc
set ::clock_tree_built 1
source $::sdc_func
if {$view eq [lindex $repair_corners 0]} {
  write_sdc -digits 3 [flow_path views $::env(BLOCK)_func.sdc]
  write_abstract_lef -bloat_occupied_layers [flow_path views $::env(BLOCK).lef]
  write_verilog [flow_path views $::env(BLOCK).v]
}

# Inputs without a driver, so that the model's arcs hold only the
# block's own delays and the top adds its real drivers
set_drive 0 [all_inputs]

extract_parasitics -ext_model_file [platform_path rcx_patterns.rules]
set spef [flow_path views $::env(BLOCK)_$view.spef]
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics were extracted for $spef"
}
write_timing_model -library_name $::env(BLOCK)_$view \
  [flow_path views $::env(BLOCK)_$view.lib]
flow_end
