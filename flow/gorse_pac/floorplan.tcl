# ----------------------------------------------------------------------
# floorplan.tcl    Macro arrangement and pins of gorse_pac
# ----------------------------------------------------------------------

# ======================================================================
# Macro groups
# ======================================================================
# From west to east: core edge, x range as a share of the core's width,
# master and owning unit. The shares keep the data flow's order and each
# group's width in proportion, from the first arrangement of 328 um, so
# that the groups spread over the whole core. A group's macros are spread
# evenly over its range, and their pins face the middle of the core.
set macro_groups {
  north  0.000 0.122  fakeram7_256x34  u_cpl_ingest
  south  0.122 0.412  fakeram_256x128  u_delay_filter
  south  0.412 0.473  fakeram_256x128  u_req_queue
  north  0.473 0.716  fakeram_256x64   u_req_queue
  south  0.716 0.869  fakeram_256x128  u_wfq_sched
  north  0.869 1.000  fakeram7_256x32  u_wfq_sched
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_x0 + $core_x1) / 2.0}]
set core_width  [expr {$core_x1 - $core_x0}]

set placed {}
foreach {edge share_from share_to master owner} $macro_groups {
  set x_from [expr {$share_from * $core_width}]
  set x_to   [expr {$share_to * $core_width}]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$owner.*" [$inst getName]]} {
      lappend members [$inst getName]
    }
  }
  if {![llength $members]} {
    error "no $master macro under $owner"
  }
  set members [lsort -dictionary $members]

  set lef    [[ord::get_db] findMaster $master]
  set width  [expr {[$lef getWidth] / double($dbu)}]
  set height [expr {[$lef getHeight] / double($dbu)}]
  set count  [llength $members]
  set gap    [expr {($x_to - $x_from - $count * $width) / $count}]
  if {$gap < 0} {
    error "$count x $master do not fit in $x_from..$x_to um"
  }

  # Macro pins land on M4 tracks when y is a multiple of the track pitch
  set y [expr {$edge eq "north" ? $core_y1 - $height : $core_y0}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]

  # Pins are on the macro's west side in R0, and MY turns them east. Each
  # macro's pins face the middle of the core, with its share of the
  # group's spare width on that side as a channel.
  set x [expr {$core_x0 + $x_from}]
  set orients {}
  foreach name $members {
    set facing_east [expr {$x + $width / 2.0 < $core_middle}]
    set orient [expr {$facing_east ? "MY" : "R0"}]
    set origin [expr {$facing_east ? $x : $x + $gap}]
    place_macro -macro_name $name -location [list $origin $y] -orientation $orient -exact
    lappend placed $name $edge $height
    lappend orients $orient
    set x [expr {$x + $width + $gap}]
  }
  puts [format "%-16s %-6s %5.1f..%5.1f um  %d x %s, %s, gaps %.2f um" \
    $owner $edge $x_from $x_to $count $master [join [lsort -unique $orients] /] $gap]
}

# ======================================================================
# Halos and keep-outs
# ======================================================================
# Each macro gets a halo, and a hard placement blockage over the halo.
# Rows are cut to the same halo when the taps go in.
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach {name edge height} $placed {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo_dbu)}] [expr {max([$core yMin], [$box yMin] - $halo_dbu)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_dbu)}] [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]
  $inst setPlacementStatus FIRM
}

# ======================================================================
# Opposite edges
# ======================================================================
# A tall macro across from a short one leaves too narrow a channel for
# the logic between them, so no two share an x range.
#
# Where a north macro ends near a south macro of the other height, the
# logic channel between the two rows turns round their corners. R10 left
# 65 of its 74 overflowed global-route edges at the two corners of such
# a channel (u_req_queue.g_bank[3] and u_wfq_sched.g_slice[0], 13 um
# apart), with the eligibility list's cells packed into it. A soft
# blockage over each such channel, between the halos, keeps global
# placement out of it; repair and legalization may still use it. R11,
# with the blockage over the channel alone, still left 22 of the 23
# overflow units of its congestion report in the two corner GCells, where
# the nets of the eligibility list's cells beside both macros turned.
# corner_reach (setup.tcl) runs the blockage past the corners along the
# macros' sides; R12 tried 15 um.
foreach {name_a edge_a height_a} $placed {
  foreach {name_b edge_b height_b} $placed {
    if {$edge_a ne "north" || $edge_b ne "south" || $height_a == $height_b} {
      continue
    }
    set box_a [[$block findInst $name_a] getBBox]
    set box_b [[$block findInst $name_b] getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]} {
      error "$name_a ($height_a um) and $name_b ($height_b um) share an x range"
    }
    if {[$box_a xMax] <= [$box_b xMin]} {
      set x0 [expr {[$box_a xMax] + $halo_dbu}]
      set x1 [expr {[$box_b xMin] - $halo_dbu}]
    } else {
      set x0 [expr {[$box_b xMax] + $halo_dbu}]
      set x1 [expr {[$box_a xMin] - $halo_dbu}]
    }
    set y0 [expr {[$box_b yMax] + $halo_dbu - round($corner_reach * $dbu)}]
    set y1 [expr {[$box_a yMin] - $halo_dbu + round($corner_reach * $dbu)}]
    if {$x1 - $x0 <= 0 || $x1 - $x0 > round($corner_channel * $dbu) || $y1 <= $y0} {
      continue
    }
    # Only the nearest pair: no other macro stands between them
    set between 0
    foreach {name_c edge_c height_c} $placed {
      set box_c [[$block findInst $name_c] getBBox]
      if {$name_c ni [list $name_a $name_b] && [$box_c xMin] < $x1 && [$box_c xMax] > $x0} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    puts [format "soft blockage %.1f..%.1f x %.1f..%.1f um between %s and %s" \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      $name_a $name_b]
  }
}

# ======================================================================
# Pins
# ======================================================================
# Each line of the pin order file names an edge, a range along it from
# the die's south or west edge (um) and the pins in order from the first
# end of the range to the second. A bus written [high:low] runs high
# first. Pins alternate between the edge's two layers, each on a track.
proc expand_pins {words} {
  set pins {}
  foreach word $words {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$base\[$bit\]"
      }
    } else {
      lappend pins $word
    }
  }
  return $pins
}

proc on_track {layer position} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set dbu   [$block getDbUnitsPerMicron]
  set lines [expr {[[[$block getTech] findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $lines 0]
  set step  [expr {[lindex $lines 1] - $first}]
  set index [expr {round(($position * $dbu - $first) / double($step))}]
  return [expr {($first + $index * $step) / double($dbu)}]
}

set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set pin_depth   0.3
set die         [$block getDieArea]
set die_x1      [expr {[$die xMax] / double($dbu)}]
set die_y1      [expr {[$die yMax] / double($dbu)}]

set listed {}
set taken  {}
set order  [open $pin_order]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge from to
  set pins  [expand_pins [lrange $line 3 end]]
  set count [llength $pins]
  set limit [expr {$edge in {west east} ? $die_y1 : $die_x1}]
  if {min($from, $to) < 0 || max($from, $to) > $limit} {
    error "$pin_order: $edge range $from..$to um leaves the die (0..$limit um)"
  }
  set pitch [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]

  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "$pin_order: no port $pin"
    }
    if {[dict exists $listed $pin]} {
      error "$pin_order: $pin listed twice"
    }
    dict set listed $pin $edge

    set layer    [lindex [dict get $edge_layers $edge] [expr {$index % 2}]]
    set along    [on_track $layer [expr {$from + $index * $pitch}]]
    set width    [expr {[[[$block getTech] findLayer $layer] getWidth] / double($dbu)}]
    if {[dict exists $taken $layer,$edge,$along]} {
      error "$pin_order: $pin shares a $layer track with [dict get $taken $layer,$edge,$along]"
    }
    dict set taken $layer,$edge,$along $pin

    switch $edge {
      west  { set location [list 0 $along];       set size [list $pin_depth $width] }
      east  { set location [list $die_x1 $along]; set size [list $pin_depth $width] }
      south { set location [list $along 0];       set size [list $width $pin_depth] }
      north { set location [list $along $die_y1]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
close $order

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    error "$pin_order: port [$bterm getName] has no place"
  }
}
