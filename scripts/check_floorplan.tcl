# ----------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan rules on built databases
# ----------------------------------------------------------------------
# openroad -exit scripts/check_floorplan.tcl, with BUILD_DIR and BLOCK as
# for the flow. CHECK_SETUP, CHECK_FLOORPLAN and CHECK_PLACED name other
# settings and databases.

set setup_file [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$::env(BLOCK)/setup.tcl"}]
set floorplan  [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$::env(BUILD_DIR)/floorplan.odb"}]
set placed     [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$::env(BUILD_DIR)/place.odb"}]
source $setup_file
source flow/lib/scan.tcl

# Rules that the present design fails stand as listed misses, one a line:
# the start of the rule's message, two spaces, and the reason. A listed
# rule still prints its figure, and a listed rule that passes fails.
set misses_file [expr {[info exists ::env(CHECK_MISSES)] ? $::env(CHECK_MISSES) : "[file dirname $setup_file]/floorplan_misses.txt"}]
set listed {}
if {[file exists $misses_file]} {
  set in [open $misses_file]
  foreach line [split [read $in] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set cut [string first "  " $line]
    if {$cut < 0} {
      puts "FAIL  unparsed line in $misses_file: $line"
      exit 1
    }
    dict set listed [string range $line 0 [expr {$cut - 1}]] [string trim [string range $line $cut end]]
  }
  close $in
}
set listed_seen {}

set failures {}
proc fail {message} {
  foreach key [dict keys $::listed] {
    if {[string first $key $message] == 0} {
      dict set ::listed_seen $key 1
      puts "MISS  $message (listed: [dict get $::listed $key])"
      return
    }
  }
  lappend ::failures $message
  puts "FAIL  $message"
}

proc close_listed {} {
  foreach key [dict keys $::listed] {
    if {![dict exists $::listed_seen $key]} {
      lappend ::failures "listed miss passes: $key"
      puts "FAIL  listed miss passes, remove it: $key"
    }
  }
}
proc pass {message} {
  puts "ok    $message"
}

proc open_block {path} {
  if {![file exists $path]} {
    fail "no database $path"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  return $area
}

# ======================================================================
# Outline and utilization at the floorplan
# ======================================================================
set block [open_block $floorplan]
if {$block ne ""} {
  set core  [$block getCoreArea]
  set width [um $block [$core dx]]
  set height [um $block [$core dy]]
  set used  [expr {[cell_area $block] / ($width * $height)}]
  if {abs($used - $utilization) > 0.01} {
    fail [format "floorplan utilization %.3f, settings %.3f" $used $utilization]
  } else {
    pass [format "floorplan utilization %.3f" $used]
  }
  set die [$block getDieArea]
  set die_width  [um $block [$die dx]]
  set die_height [um $block [$die dy]]
  if {abs($die_width / $die_height - $aspect_ratio) > 0.004 * $aspect_ratio} {
    fail [format "die %.2f x %.2f um, aspect %.3f, settings %.3f" $die_width $die_height [expr {$die_width / $die_height}] $aspect_ratio]
  } else {
    pass [format "die %.2f x %.2f um, aspect %.3f, core %.2f x %.2f um" $die_width $die_height \
      [expr {$die_width / $die_height}] $width $height]
  }
}

# ======================================================================
# Placed database
# ======================================================================
set block [open_block $placed]
if {$block eq ""} {
  close_listed
  puts "FAILED: [llength $failures] rules"
  exit 1
}
set tech [[[$block getDataBase] getTech] getName]
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set flush [expr {round(0.05 * [$block getDbUnitsPerMicron])}]

# ======================================================================
# Macros
# ======================================================================
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
if {![llength $macro_insts]} {
  fail "no macros in $placed"
}

foreach inst $macro_insts {
  set name [$inst getName]
  set box  [$inst getBBox]

  # Inside the core and flush with its north or south edge
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  } elseif {abs([$box yMax] - [$core yMax]) > $flush && abs([$box yMin] - [$core yMin]) > $flush} {
    fail "$name is not flush with the core's north or south edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }

  # Pins face the middle of the core
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / max($pins, 1)}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pins_east [expr {$pin_x > $middle}]
  set core_east [expr {$middle < $core_middle}]
  if {$pins_east != $core_east} {
    fail "$name ([$inst getOrient]) has its pins facing away from the logic"
  }

  # Halo and keep-out
  set inst_halo [$inst getHalo]
  if {$inst_halo eq "NULL" || [$inst_halo xMin] < $halo || [$inst_halo yMin] < $halo || [$inst_halo xMax] < $halo || [$inst_halo yMax] < $halo} {
    fail "$name has no halo of $macro_halo um"
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= max([$core xMin], [$box xMin] - $halo) && [$area xMax] >= min([$core xMax], [$box xMax] + $halo)
        && [$area yMin] <= max([$core yMin], [$box yMin] - $halo) && [$area yMax] >= min([$core yMax], [$box yMax] + $halo)} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no placement keep-out over its halo"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo && [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
      fail "row [$row getName] runs into the halo of $name"
      break
    }
  }
}

foreach first $macro_insts {
  foreach second $macro_insts {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
pass "[llength $macro_insts] macros checked"

# ======================================================================
# Pins
# ======================================================================
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set order [open $pin_order]
set pins_checked 0
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge from to
  foreach word [lrange $line 3 end] {
    set names [list $word]
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set names {}
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    }
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        fail "pin $name is not placed"
        continue
      }
      set bpin  [lindex [$bterm getBPins] 0]
      set shape [lindex [$bpin getBoxes] 0]
      set layer [[$shape getTechLayer] getName]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
      switch $edge {
        west  { set on_edge [expr {[$shape xMin] == [$die xMin]}]; set along $y }
        east  { set on_edge [expr {[$shape xMax] == [$die xMax]}]; set along $y }
        south { set on_edge [expr {[$shape yMin] == [$die yMin]}]; set along $x }
        north { set on_edge [expr {[$shape yMax] == [$die yMax]}]; set along $x }
      }
      set along [um $block $along]
      if {!$on_edge} {
        fail "pin $name is not on the $edge edge"
      } elseif {$along < min($from, $to) - 0.5 || $along > max($from, $to) + 0.5} {
        fail [format "pin %s at %.2f um, outside %s..%s on the %s edge" $name $along $from $to $edge]
      } elseif {$layer ni [dict get $edge_layers $edge]} {
        fail "pin $name is on $layer, not [join [dict get $edge_layers $edge] { or }]"
      }
      incr pins_checked
    }
  }
}
close $order
pass "$pins_checked pins checked against $pin_order"

# ======================================================================
# Routing layers
# ======================================================================
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_signal [lsearch $layer_order [lindex $signal_layers 1]]
if {[lindex $signal_layers 1] ne "M7" || [lindex $signal_layers 0] ne "M1"} {
  fail "signal layers are $signal_layers, not M1 to M7"
}
if {[lsearch $layer_order [lindex $route_layers 1]] > $top_signal || [lsearch $layer_order [lindex $clock_layers 1]] > $top_signal} {
  fail "the router may use layers above [lindex $signal_layers 1]"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[[$shape getTechLayer] getName] ne "M9"} {
            fail "supply pin [$bterm getName] on [[$shape getTechLayer] getName], not M9"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $top_signal} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets routed above [lindex $signal_layers 1]"
}
pass "routing layers checked"

# ======================================================================
# Scan chains
# ======================================================================
# Each chain runs from its scan_in port through SI and QN to its
# scan_out port, inside one clock domain, and ends on no synchronizer's
# first stage.
set expected 0
foreach {clock count} $scan_chains {
  incr expected $count
}
# Loads of a net past buffers and inverters that repair put in: instance
# terminals and ports
proc loads_past_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

if {!$expected} {
  pass "the settings ask for no scan chains"
} else {
  set in_chain {}
  set port 0
  foreach {clock count} $scan_chains {
    for {set index 0} {$index < $count} {incr index} {
      set input  [$block findBTerm "$scan_in\[$port\]"]
      set output [$block findBTerm "$scan_out\[$port\]"]
      set net    [$input getNet]
      set length 0
      set last   ""
      set ended  0
      while {1} {
        set loads [loads_past_buffers $net]
        if {$length && [lsearch -exact $loads $output] >= 0} {
          set ended 1
          break
        }
        set next ""
        foreach load $loads {
          if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
            set next [$load getInst]
          }
        }
        if {$next eq "" || [dict exists $in_chain $next]} {
          break
        }
        dict set in_chain $next $port
        set last $next
        incr length
        set domain [clock_source [[$next findITerm CLK] getNet]]
        if {$domain ne $clock} {
          fail "chain $port, meant for $clock, takes [$next getName] clocked by $domain"
        }
        set net [[$next findITerm QN] getNet]
      }
      if {!$ended} {
        fail "chain $port does not reach $scan_out\[$port\]"
      } elseif {[regexp "\\.$sync_first\[^.\]*_reg\$" [$last getName]]} {
        fail "chain $port ends on the synchronizer stage [$last getName]"
      }
      incr port
    }
  }
  set loose 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $in_chain $inst]} {
      incr loose
    }
  }
  if {$loose} {
    fail "$loose scan flops are on no chain"
  }
  pass "$port chains traced, [dict size $in_chain] scan flops"
}

close_listed
if {[llength $failures]} {
  puts "FAILED: [llength $failures] rules"
  exit 1
}
puts "PASSED"
