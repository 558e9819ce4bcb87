# ----------------------------------------------------------------------
# bus_plan.tcl    Netlist, wires and slack for the bus plan
# ----------------------------------------------------------------------
# Run by scripts/bus_plan.py. PLAN_MODE=dump writes the connectivity and
# placement of PLAN_DB to PLAN_OUT. PLAN_MODE=measure reads the segments
# in PLAN_REQUEST and writes their routed wire and worst slow-corner
# slack, from PLAN_SPEF when given.

source flow/lib/flow.tcl
source [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$::env(BLOCK)/setup.tcl"}]

set out [open $::env(PLAN_OUT) w]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ======================================================================
# Connectivity
# ======================================================================
proc read_design {} {
  if {[file extension $::env(PLAN_DB)] eq ".def"} {
    read_def $::env(PLAN_DB)
  } else {
    read_db $::env(PLAN_DB)
  }
}

if {$::env(PLAN_MODE) eq "dump"} {
  if {[file extension $::env(PLAN_DB)] eq ".def"} {
    read_technology
  }
  read_design
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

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
  close $out
  exit 0
}

# ======================================================================
# Wire and slack of each segment
# ======================================================================
read_technology
read_corners {ss}
read_design
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc

if {[info exists ::env(PLAN_SPEF)] && $::env(PLAN_SPEF) ne ""} {
  read_spef $::env(PLAN_SPEF)
  puts $out "parasitics SPEF $::env(PLAN_SPEF)"
} else {
  estimate_parasitics -placement
  puts $out "parasitics estimated from placement"
}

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

set request [open $::env(PLAN_REQUEST)]
while {[gets $request line] >= 0} {
  set words [split $line " "]
  set fields [lrange $words 1 end]
  switch [lindex $words 0] {
    segment {
      set segment [lindex $words 1]
      set from {}
      set to {}
      set nets {}
    }
    from {
      lappend from {*}$fields
    }
    to {
      lappend to {*}$fields
    }
    nets {
      lappend nets {*}$fields
    }
    end {
      set total {}
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          puts $out "error $segment no net $name"
          continue
        }
        dict for {layer length} [wire_by_layer $net] {
          dict incr total $layer $length
        }
      }
      dict for {layer length} $total {
        puts $out "wire $segment $layer [um $length]"
      }

      set starts {}
      foreach name $from {
        if {[string match */* $name]} {
          lappend starts {*}[get_pins -quiet $name]
        } else {
          lappend starts {*}[get_ports -quiet $name]
        }
      }
      set ends {}
      foreach name $to {
        if {[string match */* $name]} {
          lappend ends {*}[get_pins -quiet $name]
        } else {
          lappend ends {*}[get_ports -quiet $name]
        }
      }
      if {[llength $starts] != [llength $from] || [llength $ends] != [llength $to]} {
        puts $out "error $segment [llength $starts] of [llength $from] start points, [llength $ends] of [llength $to] end points found"
        continue
      }
      set paths [find_timing_paths -from $starts -to $ends -path_delay max -sort_by_slack]
      if {![llength $paths]} {
        puts $out "error $segment no timed path"
        continue
      }
      puts $out "slack $segment [format %.1f [get_property [lindex $paths 0] slack]]"
    }
  }
}
close $request
close $out
