# ----------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching in odb
# ----------------------------------------------------------------------

source flow/lib/ports.tcl

# ======================================================================
# Clock domains
# ======================================================================
# The port that clocks a register, traced back through clock gates,
# buffers and inverters
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# ======================================================================
# Swap
# ======================================================================
# Every plain flop becomes its scan twin. The twins have two more pins,
# which odb's swapMaster refuses, so each is created anew under the same
# name. Flops with an asynchronous clear have no twin and stay as they are.
proc swap_scan_flops {twins scan_enable} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base flavor] || ![dict exists $twins $base]} {
      continue
    }
    set twin [[ord::get_db] findMaster "[dict get $twins $base]_$flavor"]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "$name.scan_twin"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  return $swapped
}

# Clock gates inferred in synthesis have SE tied low. Join them to the
# scan enable so that shifting clocks every register.
proc connect_gate_enables {scan_enable} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable] getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        $pin disconnect
        $pin connect $enable
        incr joined
      }
    }
  }
  return $joined
}

# ======================================================================
# Chains
# ======================================================================
# Scan registers by clock port. A synchronizer's stages form one unit,
# first stage first, so that no chain ends on a first stage and a first
# stage feeds only its second. First stages are found by name (the
# synchronizer's own register keeps it), second stages by tracing QN,
# since synthesis names them after the parent's net, through at most
# the reset gate.
proc next_stage {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $flop} {
          continue
        }
        if {[$inst findITerm SI] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } elseif {![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "synchronizer stage [$flop getName] feeds [llength $found] registers"
  }
  return [lindex $found 0]
}

proc scan_units {first_stage} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }

  set seconds {}
  set firsts  {}
  foreach inst $flops {
    if {[regexp "\\.$first_stage\[^.\]*_reg\$" [$inst getName]]} {
      set second [next_stage $inst]
      dict set firsts $inst $second
      dict set seconds $second 1
    }
  }

  set units {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    if {[dict exists $seconds $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $firsts $inst]} {
      lappend members [dict get $firsts $inst]
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $members]
  }
  return $units
}

# Splits a domain's units into chains. With placement, each chain takes
# a strip of the core from west to east, runs north on the strip's west
# half and back south on its east half, so that both ends lie at the
# south edge where the scan ports are. Without it, chains follow names.
proc order_chains {units count by_location} {
  if {$by_location} {
    set units [lsort -integer -index 0 $units]
  }
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set chain {}
  set filled 0
  set quota [expr {double($total) / $count}]
  foreach unit $units {
    lappend chain $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= $quota * ([llength $chains] + 1) && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain

  set ordered {}
  foreach chain $chains {
    if {$by_location && [llength $chain] > 1} {
      set half [expr {[llength $chain] / 2}]
      set west [lsort -integer -index 1 [lrange $chain 0 [expr {$half - 1}]]]
      set east [lsort -integer -index 1 -decreasing [lrange $chain $half end]]
      set chain [concat $west $east]
    }
    set flops {}
    foreach unit $chain {
      lappend flops {*}[lindex $unit 2]
    }
    lappend ordered $flops
  }
  return $ordered
}

# Connects each chain from its scan_in port through SI and QN to its
# scan_out port. Earlier stitching is undone first, and the cells that
# drove the scan outputs before are removed once they drive nothing.
proc stitch_chains {chain_counts scan_in scan_out first_stage by_location} {
  set block [ord::get_db_block]
  set units [scan_units $first_stage]

  set port 0
  set report {}
  foreach {clock count} $chain_counts {
    if {![dict exists $units $clock]} {
      error "no scan registers in clock $clock"
    }
    foreach chain [order_chains [dict get $units $clock] $count $by_location] {
      set input  [$block findBTerm "$scan_in\[$port\]"]
      set output [$block findBTerm "$scan_out\[$port\]"]
      if {$input eq "NULL" || $output eq "NULL"} {
        error "no scan port for chain $port"
      }

      set previous [$input getNet]
      foreach flop $chain {
        set pin [$flop findITerm SI]
        set old_net [$pin getNet]
        if {$old_net ne "NULL"} {
          $pin disconnect
          remove_dead_drivers $old_net
        }
        $pin connect $previous
        set previous [[$flop findITerm QN] getNet]
      }

      set old [$output getNet]
      if {$old ne $previous} {
        $output disconnect
        $output connect $previous
        remove_dead_drivers $old
      }
      lappend report "chain $port: $clock, [llength $chain] registers"
      incr port
    }
  }
  return $report
}

# ======================================================================
# Chains after the tree
# ======================================================================
# Registers in the order of one chain, from its scan input through SI
# and QN, past any buffer on the way
proc chain_flops {input output} {
  set flops {}
  set net [$input getNet]
  while {$net ne "NULL"} {
    set next ""
    set frontier [list $net]
    set visited 0
    while {[llength $frontier] && $next eq "" && $visited < 64} {
      set frontier [lassign $frontier current]
      incr visited
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Once the tree is built, the registers of each chain that share a clock
# net are brought together. Clusters keep the order of their mean place
# along the chain, and registers within a cluster their own, so the chain
# still runs up and down its strip. Shift paths then cross clock skew only
# between clusters: in R4c, with chains in place order, 8,295 shift paths
# missed hold before repair, which took 10,071 delay cells.
#
# Place order alone let a chain step from an early gated cluster to a late
# free one. R9 had 216 such steps over 50 ps at FF, to 118 ps, which hold
# repair could not close. Clusters are therefore taken in bands of clock
# arrival at the hold corner, latest band first, and in place order within
# a band, running the strip up and down once per band.
proc cluster_arrival {units clock corner} {
  set sum 0.0
  set count 0
  foreach unit $units {
    foreach member [lindex $unit 1] {
      set pin [lindex [get_pins -quiet "[$member getName]/CLK"] 0]
      if {$pin eq ""} {
        continue
      }
      set latency [register_latency $pin $clock $corner]
      if {$latency ne ""} {
        set sum [expr {$sum + $latency}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc group_chains_by_clock {chain_counts scan_in scan_out first_stage band} {
  set block [ord::get_db_block]
  set corner [lindex $::repair_corners end]
  sta::worst_slack_cmd min
  set unit_of {}
  dict for {clock units} [scan_units $first_stage] {
    foreach unit $units {
      set members [lindex $unit 2]
      foreach member $members {
        dict set unit_of $member $members
      }
    }
  }

  set chain_clocks {}
  foreach {clock count} $chain_counts {
    lappend chain_clocks {*}[lrepeat $count $clock]
  }
  set report {}
  for {set port 0} {$port < [llength $chain_clocks]} {incr port} {
    set input  [$block findBTerm "$scan_in\[$port\]"]
    set output [$block findBTerm "$scan_out\[$port\]"]
    set flops [chain_flops $input $output]

    set clusters {}
    set index 0
    foreach flop $flops {
      set members [dict get $unit_of $flop]
      if {$flop eq [lindex $members 0]} {
        set key [[[$flop findITerm CLK] getNet] getName]
        dict lappend clusters $key [list $index $members]
      }
      incr index
    }
    # Mean place and clock arrival of each cluster
    set ranked {}
    set latest ""
    dict for {key units} $clusters {
      set sum 0
      foreach unit $units {
        incr sum [lindex $unit 0]
      }
      set arrival [cluster_arrival $units [lindex $chain_clocks $port] $corner]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
      lappend ranked [list [expr {double($sum) / [llength $units]}] $arrival $units]
    }

    # Bands, latest first, each in place order
    set bands {}
    foreach cluster $ranked {
      lassign $cluster place arrival units
      set index [expr {$arrival eq "" ? 0 : int(floor(($latest - $arrival) / $band))}]
      dict lappend bands $index $cluster
    }
    set order {}
    set pass 0
    foreach index [lsort -integer [dict keys $bands]] {
      set direction [expr {$pass % 2 ? "-decreasing" : "-increasing"}]
      foreach cluster [lsort -real $direction -index 0 [dict get $bands $index]] {
        foreach unit [lsort -integer -index 0 [lindex $cluster 2]] {
          lappend order {*}[lindex $unit 1]
        }
      }
      incr pass
    }
    if {[llength $order] != [llength $flops]} {
      error "chain $port: [llength $flops] registers traced, [llength $order] ordered"
    }

    set old_nets {}
    set previous [$input getNet]
    foreach flop $order {
      set pin [$flop findITerm SI]
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    if {[$output getNet] ne $previous} {
      lappend old_nets [[$output getNet] getName]
      $output disconnect
      $output connect $previous
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_dead_drivers $net
      }
    }
    lappend report "chain $port grouped: [llength $order] registers on [dict size $clusters] clock nets in [dict size $bands] arrival bands"
  }
  return $report
}
