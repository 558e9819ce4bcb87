# ----------------------------------------------------------------------
# views.tcl    Hand-off views of the block, one corner or mode
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
set view $::env(VIEW)
flow_begin views_$view
file mkdir [flow_path views]
set block_name $::env(BLOCK)
set sign_corner [lindex $repair_corners 0]

# ======================================================================
# Abstract, netlist and pin order
# ======================================================================
if {$view eq "layout"} {
  open_stage final [list $sign_corner]
  write_abstract_lef -bloat_occupied_layers [flow_path views $block_name.lef]
  write_verilog [flow_path views $block_name.v]

  # Signal pins only, since the supplies are straps over the die. Positions
  # are pin centres along the edge, from the die's south edge (west and
  # east) or west edge (north and south).
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set rows  {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
        } else {
          error "[$bterm getName] has a shape off the die edge"
        }
        if {$edge in {west east}} {
          set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } else {
          set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
        lappend rows [list [lsearch {west east north south} $edge] $position $edge \
          [[$box getTechLayer] getName] [$bterm getName]]
      }
    }
  }
  set out [open [flow_path views ${block_name}_pins.csv] w]
  puts $out "edge,position_um,layer,pin"
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row order position edge layer name
    puts $out [format "%s,%.3f,%s,%s" $edge $position $layer $name]
  }
  close $out
  puts "pin order: [llength $rows] signal pin shapes"
  flow_end
  exit
}

# ======================================================================
# Constraints of both modes
# ======================================================================
# Sourced on the slow corner's parasitics, as sign-off sources it, so
# that at_mean_arrival picks the func mode's reference pins on the final
# wires. write_sdc gives the budgets as numbers and leaves out the
# sign-off procedures, so the files read on their own.
if {$view in {func shift}} {
  open_stage final [list $sign_corner]
  read_spef [flow_path views ${block_name}_$sign_corner.spef]
  set ::clock_tree_built 1
  source [expr {$view eq "func" ? $::sdc_func : $::sdc_shift}]
  write_sdc -digits 3 [flow_path views ${block_name}_$view.sdc]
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

# The model is written from the functional constraints without their
# drivers, loads and derates. write_timing_model counts an input's
# driving cell into every arc, the clock port's into clock-to-output too,
# and it kept the 5 fF output load in clock-to-output (14 ps at SS),
# though the top adds its own. It sets the derates aside itself, and the
# early arrivals below must be taken without them too.
set masked {set_driving_cell set_load set_timing_derate}
foreach command $masked {
  rename $command views_plain_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
source $::sdc_func
foreach command $masked {
  rename $command {}
  rename views_plain_$command $command
}

# ======================================================================
# Parasitics
# ======================================================================
# VIEWS_ESTIMATE=1 is a development aid for a database without detailed
# wires, where extraction finds nothing. It estimates from the global
# route guides, and its views are never handed off. The model is timed
# on the SPEF as written either way, since the estimate held in memory
# differed from its SPEF by 5 ps on an output path.
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1"}]
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {!$wired && !$estimate} {
  error "[flow_path final.odb] has no detailed wires to extract"
}

set spef [flow_path views ${block_name}_$view.spef]
file delete $spef
set source_note [flow_path views parasitics.txt]
if {$estimate} {
  estimate_parasitics -global_routing -spef_file $spef
  read_spef $spef
  set note "estimated from global routing (VIEWS_ESTIMATE=1), not for hand-off"
} else {
  extract_parasitics -ext_model_file [platform_path rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
  set note "extracted with rcx_patterns.rules"
}
if {![file exists $spef]} {
  error "no parasitics were written to $spef"
}
set out [open $source_note w]
puts $out $note
close $out

# ======================================================================
# Timing model
# ======================================================================
# clk and hclk have no common period within the timer's search, and it
# says so a thousand times a session. Their crossings are bounded by
# set_max_delay, so the message is left out.
suppress_message STA 1010
set model [flow_path views ${block_name}_$view.lib]
write_timing_model -library_name ${block_name}_$view $model

# ======================================================================
# Early clock-to-output
# ======================================================================
# write_timing_model gives every output the latest arrival alone, so a
# top that reads the model for hold sees the slow path's clock-to-output
# (cpl_ready 232 ps late at SS on the R4c database). A copy of the model
# for read_liberty -min has each clock-to-output table moved by the
# earliest arrival less the latest.
proc early_shift {port clock edge transition} {
  set arrivals {}
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -${edge}_from [get_clocks $clock] -${transition}_to [get_ports $port] \
      -path_delay $side -unconstrained -group_path_count 1] 0]
    if {$path_end eq ""} {
      return 0.0
    }
    lappend arrivals [sta::time_sta_ui [$path_end data_arrival_time]]
  }
  return [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
}

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

set channel [open $model]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set out [open [flow_path views ${block_name}_${view}_min.lib] w]
set pin ""
set clock ""
set edge ""
set transition ""
set shifted 0
foreach line $lines {
  if {[regexp {^library \((\S+)\)} $line -> name]} {
    set line "library (${name}_min) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set edge ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set edge ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    set clock [expr {[dict exists $clock_of $related] ? [dict get $clock_of $related] : ""}]
  } elseif {[regexp {timing_type : (rising|falling)_edge} $line -> kind]} {
    set edge [dict get {rising rise falling fall} $kind]
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set transition ""
  } elseif {$edge ne "" && $clock ne "" && $transition ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set shift [early_shift $pin $clock $edge $transition]
    set values [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }]
    set line "$head[join $values ,]$tail"
    set transition ""
    incr shifted
  }
  puts $out $line
}
close $out
puts "early clock-to-output: $shifted tables moved"
flow_end
