# ----------------------------------------------------------------------
# bus_plan.tcl    Netlist, routed wires and slack for the bus plan
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$::env(BLOCK)/setup.tcl"}]

set out [open $::env(PLAN_OUT) w]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box_line {kind box} {
  return "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

read_technology
if {$::env(PLAN_MODE) eq "measure"} {
  read_corners {ss}
}
if {[file extension $::env(PLAN_DB)] eq ".def"} {
  read_def $::env(PLAN_DB)
} else {
  read_db $::env(PLAN_DB)
}
set block [ord::get_db_block]

# ======================================================================
# Connectivity and placement
# ======================================================================
if {$::env(PLAN_MODE) eq "dump"} {
  puts $out [box_line die [$block getDieArea]]
  puts $out [box_line core [$block getCoreArea]]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} {
      set kind flop
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      set kind repeater
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $out "inst [$inst getName] $name $kind [$inst isPlaced] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }

  foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      puts $out "port [$bterm getName] [$bterm getIoType] 0 0 0"
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    puts $out "port [$bterm getName] [$bterm getIoType] 1 [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    foreach iterm [$net getITerms] {
      set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      puts $out "pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $direction"
    }
    foreach bterm [$net getBTerms] {
      puts $out "portnet $name [$bterm getName]"
    }
  }
  puts $out end
  close $out
  exit 0
}

# ======================================================================
# Timing with the sign-off constraints and parasitics
# ======================================================================
set ::clock_tree_built 1
source $::sdc_func
puts $out "sdc $::sdc_func"

if {![file exists $::env(PLAN_SPEF)]} {
  puts $out "error no SPEF $::env(PLAN_SPEF)"
  close $out
  exit 1
}
read_spef $::env(PLAN_SPEF)
puts $out "parasitics $::env(PLAN_SPEF)"

# ======================================================================
# Routed wire by layer
# ======================================================================
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  return $lengths
}

proc find_points {names} {
  set found {}
  foreach name $names {
    if {[string match */* $name]} {
      lappend found {*}[get_pins -quiet $name]
    } else {
      lappend found {*}[get_ports -quiet $name]
    }
  }
  return $found
}

# ======================================================================
# Segments
# ======================================================================
set request [open $::env(PLAN_REQUEST)]
while {[gets $request line] >= 0} {
  set fields [lassign [split $line " "] kind]
  switch $kind {
    net {
      set net [$block findNet [lindex $fields 0]]
      if {$net eq "NULL"} {
        puts $out "error no net [lindex $fields 0]"
        continue
      }
      dict for {layer length} [wire_by_layer $net] {
        puts $out "wire [$net getName] $layer [um $length]"
      }
    }
    segment {
      set segment [lindex $fields 0]
    }
    from {
      set starts [find_points $fields]
      set from_count [llength $fields]
    }
    to {
      set ends [find_points $fields]
      if {[llength $starts] != $from_count || [llength $ends] != [llength $fields]} {
        puts $out "error $segment: [llength $starts] of $from_count start points and [llength $ends] of [llength $fields] end points found"
        continue
      }
      set paths [find_timing_paths -from $starts -to $ends -path_delay max -sort_by_slack]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts $out "error $segment: no constrained path"
        continue
      }
      puts $out "slack $segment [format %.1f $slack]"
    }
  }
}
close $request
puts $out end
close $out
