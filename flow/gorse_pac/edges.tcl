# ----------------------------------------------------------------------
# edges.tcl    Port registers placed at their pins
# ----------------------------------------------------------------------

# The registers on a group of west or east ports, with their clock gates
# and any cell between them and the pins, are placed in the rows beside
# the pins before global placement and held there (FIRM). The feedthrough
# stages then stay at their edges, with the long segment between them
# across the core, and the port budgets are spent on the pins' own flops.
# A fence region served first, but global placement diverged on it
# (GPL-0304).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cells reached from a pin, each with the pin's height. A stage may sit
# a few cells behind its pin (R8's east valid register was two cells
# behind, through its reset gating, and stayed 290 um from the pin), so
# the walk crosses up to edge_levels cells of logic. Nets with more than
# edge_fanout loads, such as a reset, are not crossed, and a port buffer
# and the buffers behind it do not count as a level.
proc walk_from_input {net level through_buffers height} {
  upvar cell_heights cell_heights
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    dict lappend cell_heights $inst $height
    if {[is_register $inst] || [is_clock_gate $inst] || $level == 0} {
      continue
    }
    set buffer [expr {$through_buffers && [is_buffer $inst]}]
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {![$output isOutputSignal] || $next eq "NULL"} {
        continue
      }
      if {$buffer} {
        walk_from_input $next $level 1 $height
      } elseif {[llength [net_loads $next]] <= $::edge_fanout} {
        walk_from_input $next [expr {$level - 1}] 0 $height
      }
    }
  }
}

proc walk_to_output {net level height} {
  upvar cell_heights cell_heights
  set inst [net_driver $net]
  if {$inst eq ""} {
    return
  }
  dict lappend cell_heights $inst $height
  if {[is_register $inst] || $level == 0} {
    return
  }
  foreach input [$inst getITerms] {
    set next [$input getNet]
    if {[$input isInputSignal] && $next ne "NULL" && [llength [net_loads $next]] <= $::edge_fanout} {
      walk_to_output $next [expr {$level - 1}] $height
    }
  }
}

# Cells between a group's pins and its registers, the registers, and the
# clock gates in front of them, each with the mean height of its pins
proc stage_cells {block ports} {
  set cell_heights {}
  foreach bterm [$block getBTerms] {
    if {![string match $ports [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set height [[$bterm getBBox] yCenter]
    if {[$bterm getIoType] eq "INPUT"} {
      walk_from_input [$bterm getNet] $::edge_levels 1 $height
    } else {
      walk_to_output [$bterm getNet] $::edge_levels $height
    }
  }
  foreach inst [dict keys $cell_heights] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [is_register $inst] && [$clock getNet] ne "NULL"} {
      set gate [net_driver [$clock getNet]]
      if {$gate ne "" && [is_clock_gate $gate]} {
        dict lappend cell_heights $gate {*}[dict get $cell_heights $inst]
      }
    }
  }

  # A cell that an earlier group reached stays where that group put it
  set targets {}
  dict for {inst heights} $cell_heights {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set sum 0
    foreach height $heights {
      incr sum $height
    }
    lappend targets [list $inst [expr {$sum / [llength $heights]}]]
  }
  return $targets
}

# ======================================================================
# Free sites beside the edge
# ======================================================================
# Each row's sites within edge_depth of the core edge, less the taps and
# endcaps already there, as {row_y x0 x1} runs in dbu
proc edge_runs {block edge depth y_low y_high} {
  set core [$block getCoreArea]
  set reach [expr {round($depth * [$block getDbUnitsPerMicron])}]
  if {$edge eq "west"} {
    return [free_runs $block [$core xMin] [expr {[$core xMin] + $reach}] $y_low $y_high]
  }
  return [free_runs $block [expr {[$core xMax] - $reach}] [$core xMax] $y_low $y_high]
}

# Each row's sites between strip_x0 and strip_x1 (dbu), less the cells
# already placed there, as {row_y x0 x1 orient} runs
proc free_runs {block strip_x0 strip_x1 y_low y_high} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set ibox [$inst getBBox]
      if {[$ibox xMin] < $strip_x1 && [$ibox xMax] > $strip_x0 && [$ibox yMax] > $y_low && [$ibox yMin] < $y_high} {
        lappend fixed [list [$ibox xMin] [$ibox xMax] [$ibox yMin] [$ibox yMax]]
      }
    }
  }

  set runs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} {
      continue
    }
    set x0 [expr {max([$box xMin], $strip_x0)}]
    set x1 [expr {min([$box xMax], $strip_x1)}]
    set site [[$row getSite] getWidth]
    set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site}]
    set x1 [expr {[$box xMin] + (($x1 - [$box xMin]) / $site) * $site}]
    if {$x1 <= $x0} {
      continue
    }
    set taken {}
    foreach span $fixed {
      lassign $span from to bottom top
      if {$bottom < [$box yMax] && $top > [$box yMin] && $from < $x1 && $to > $x0} {
        lappend taken [list $from $to]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span from to
      if {$from > $x} {
        lappend runs [list [$box yMin] $x $from [$row getOrient]]
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < $x1} {
      lappend runs [list [$box yMin] $x $x1 [$row getOrient]]
    }
  }
  return $runs
}

# ======================================================================
# Placement at the pins
# ======================================================================
# Cells go in order of their pins' heights, each to the free run nearest
# its pin, as near the edge as that run allows.
foreach {edge ports} $edge_stages {
  set targets [stage_cells $block $ports]

  set pin_ys {}
  foreach target $targets {
    lappend pin_ys [lindex $target 1]
  }
  set margin [expr {round($edge_depth * $dbu)}]
  set runs [edge_runs $block $edge $edge_depth \
    [expr {[tcl::mathfunc::min {*}$pin_ys] - $margin}] [expr {[tcl::mathfunc::max {*}$pin_ys] + $margin}]]
  set worst 0.0
  foreach target [lsort -integer -index 1 $targets] {
    lassign $target inst pin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    set best_cost ""
    set index 0
    foreach run $runs {
      lassign $run row_y x0 x1 orient
      if {$x1 - $x0 >= $width} {
        set x [expr {$edge eq "west" ? $x0 : $x1 - $width}]
        set cost [expr {abs($row_y + $height / 2 - $pin_y) + ($edge eq "west" ? $x0 - [[$block getCoreArea] xMin] : [[$block getCoreArea] xMax] - $x1)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $index
          set best_cost $cost
          set best_x $x
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "no free site for [$inst getName] within $edge_depth um of the $edge edge"
    }
    lassign [lindex $runs $best] row_y x0 x1 orient
    $inst setOrient $orient
    $inst setLocation $best_x $row_y
    $inst setPlacementStatus FIRM
    if {$edge eq "west"} {
      lset runs $best [list $row_y [expr {$x0 + $width}] $x1 $orient]
    } else {
      lset runs $best [list $row_y $x0 [expr {$x1 - $width}] $orient]
    }
    set worst [expr {max($worst, $best_cost / double($dbu))}]
  }
  puts [format "%s edge: %d cells held at the pins of %s, farthest %.1f um from its pin row" \
    $edge [llength $targets] $ports $worst]
}

# ======================================================================
# Waypoints of the feedthrough's long segment
# ======================================================================
# The two feedthrough stages hold their edges at the height of the
# ft_in and ft_out pins, which is also the height of the tall SRAMs along
# the south edge, so the segment between them ran straight over those
# macros, where M2 to M4 are blocked and M6 is the only horizontal layer.
# In R10 it took 258 of the 816 nets that crossed the scheduler's first
# tall SRAM after three global-route passes, and the router left that
# area with 1,715 units of overflow after them. Each east stage input
# therefore passes two buffers held in the open area above the
# scheduler's SRAMs, at heights that keep the bits in their pin order:
# the segment climbs west of the first SRAM, crosses above both, and
# drops east of the second. The climb passes between the corners of the
# last descriptor macro and the first SRAM, which global routing meets
# once M6 and M7 keep 90% of their capacity (setup.tcl).
proc insert_waypoint {block master name pin} {
  set old [$pin getNet]
  set new [odb::dbNet_create $block ${name}_net]
  set inst [odb::dbInst_create $block $master $name]
  $pin disconnect
  $pin connect $new
  [$inst findITerm [lindex $::waypoint_buffer 1]] connect $old
  [$inst findITerm [lindex $::waypoint_buffer 2]] connect $new
  return $inst
}

set waypoint_master [[ord::get_db] findMaster [lindex $waypoint_buffer 0]]
set stage_registers {}
foreach inst [$block getInsts] {
  foreach pattern $waypoint_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend stage_registers $inst
      break
    }
  }
}
if {![llength $stage_registers]} {
  error "no register matches the waypoint patterns $waypoint_registers"
}

# Heights in register order, lowest register lowest
set ordered {}
foreach inst $stage_registers {
  set box [$inst getBBox]
  lappend ordered [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ordered [lsort -integer -index 1 $ordered]
set count [llength $ordered]

set columns {}
foreach column $waypoint_columns {
  lassign $column x_low x_high y_low y_high
  lappend columns [free_runs $block [expr {round($x_low * $dbu)}] [expr {round($x_high * $dbu)}] \
    [expr {round(($y_low - 1.0) * $dbu)}] [expr {round(($y_high + 1.0) * $dbu)}]]
}

set index 0
set worst 0.0
foreach entry $ordered {
  set inst [lindex $entry 0]
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "[$inst getName] has no connected D pin"
  }
  # The buffer nearer the register is inserted first, so the chain runs
  # from the first column to the second
  set column_index [llength $columns]
  foreach runs [lreverse $columns] {
    incr column_index -1
    lassign [lindex $waypoint_columns $column_index] x_low x_high y_low y_high
    set target [expr {round(($y_low + ($y_high - $y_low) * $index / double(max(1, $count - 1))) * $dbu)}]
    set buffer [insert_waypoint $block $waypoint_master "waypoint_${index}_$column_index" $pin]
    set pin [$buffer findITerm [lindex $waypoint_buffer 1]]
    set width [$waypoint_master getWidth]
    set best ""
    set run_index 0
    foreach run $runs {
      lassign $run row_y x0 x1 orient
      if {$x1 - $x0 >= $width} {
        set cost [expr {abs($row_y - $target)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $run_index
          set best_cost $cost
        }
      }
      incr run_index
    }
    if {$best eq ""} {
      error "no free site for [$buffer getName] in waypoint column $column_index"
    }
    lassign [lindex $runs $best] row_y x0 x1 orient
    $buffer setOrient $orient
    $buffer setLocation $x0 $row_y
    $buffer setPlacementStatus FIRM
    lset runs $best [list $row_y [expr {$x0 + $width}] $x1 $orient]
    lset columns $column_index $runs
    set worst [expr {max($worst, $best_cost / double($dbu))}]
  }
  incr index
}
puts [format "waypoints: %d stage inputs through %d columns, farthest %.1f um from its height" \
  $count [llength $columns] $worst]
