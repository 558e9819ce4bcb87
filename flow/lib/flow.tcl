# ----------------------------------------------------------------------
# flow.tcl    Shared procedures of the block flow
# ----------------------------------------------------------------------

# ======================================================================
# Settings and paths
# ======================================================================
proc flow_path {args} {
  return [file join $::env(BUILD_DIR) {*}$args]
}

proc platform_path {args} {
  return [file join $::env(FLOW_HOME) platforms asap7 {*}$args]
}

proc flow_begin {stage} {
  set ::flow_stage $stage
  set ::flow_start [clock seconds]
  uplevel #0 [list source [file join flow $::env(BLOCK) setup.tcl]]

  # Trials override settings as NAME=VALUE words in FLOW_SET
  if {[info exists ::env(FLOW_SET)]} {
    foreach word [split $::env(FLOW_SET)] {
      if {$word eq ""} {
        continue
      }
      lassign [split $word =] name value
      set ::$name $value
      puts "setting $name = $value"
    }
  }
  file mkdir [flow_path reports] [flow_path logs]
  puts "== stage $stage, block $::env(BLOCK), threads $::env(THREADS)"
}

proc flow_end {} {
  set seconds [expr {[clock seconds] - $::flow_start}]
  set out [open [flow_path logs $::flow_stage.seconds] w]
  puts $out $seconds
  close $out
  puts "== stage $::flow_stage done in $seconds s"
}

# ======================================================================
# Kit files
# ======================================================================
# The kit ships most Liberty files gzipped. Yosys and ABC want them plain,
# so every stage reads run-time copies in build/BLOCK/lib.
proc liberty_files {corner vts} {
  set corner_tag [dict get {ss SS tt TT ff FF} $corner]
  set files {}
  foreach vt $vts {
    set vt_tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files [unpacked_liberty asap7sc7p5t_${group}_${vt_tag}_${corner_tag}_nldm_${date}.lib]
    }
  }
  return $files
}

proc macro_liberty_files {} {
  set files {}
  foreach macro $::macros {
    lappend files [platform_path lib NLDM $macro.lib]
  }
  return $files
}

proc unpacked_liberty {name} {
  set target [flow_path lib $name]
  if {[file exists $target]} {
    return $target
  }
  file mkdir [flow_path lib]
  set source [platform_path lib NLDM $name]
  if {[file exists $source.gz]} {
    exec gzip -dc $source.gz > $target.part
  } else {
    file copy -force $source $target.part
  }
  file rename -force $target.part $target
  return $target
}

proc lef_files {} {
  set files [list [platform_path lef asap7_tech_1x_201209.lef]]
  foreach vt $::vt_flavors {
    lappend files [platform_path lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $::macros {
    lappend files [platform_path lef $macro.lef]
  }
  return $files
}

# ======================================================================
# OpenROAD sessions
# ======================================================================
proc read_corners {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [liberty_files $corner $::vt_flavors] [macro_liberty_files]] {
      read_liberty {*}$corner_arg $lib
    }
  }
}

proc read_technology {} {
  # Kit Liberty notes that change nothing
  suppress_message STA 1212
  suppress_message ODB 394

  foreach lef [lef_files] {
    read_lef $lef
  }
}

proc open_stage {stage corners} {
  set_thread_count $::env(THREADS)
  read_technology
  read_corners $corners
  read_db [flow_path $stage.odb]
}

proc save_stage {stage} {
  write_db [flow_path $stage.odb]
}

proc apply_dont_use {} {
  foreach pattern $::dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc set_flow_rc {} {
  source [platform_path setRC.tcl]

  # The kit gives M8 and M9 no resistance, which stops the drop analysis
  # (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

  # The kit's clock wire (51 ohm/um) is far above what the tree is
  # routed on. Use the clock layer's own values.
  set_wire_rc -clock -layer $::clock_wire_layer
}

# ======================================================================
# Constraints
# ======================================================================
# The flow reads the functional SDC with the scan enable left free, so
# shift paths get hold repair too. The reset bypass stays off: with it
# free, rst_n would reach every unit reset at the functional period. A
# query that matches nothing stops the stage.
proc read_flow_sdc {} {
  set ::flow_sdc_misses {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::flow_sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {uplevel #0 [list source $::sdc_func]} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$status} {
    error "reading $::sdc_func: $message"
  }
  if {[llength $::flow_sdc_misses]} {
    error "constraints that match nothing: [join $::flow_sdc_misses {; }]"
  }
  unset_case_analysis [get_ports $::scan_enable]

  # The free scan enable reaches the clock gates' SE pins, which have
  # setup checks, so it is timed from both clocks. It switches only
  # between shift bursts, so half a shift period bounds it and hold is
  # not repaired on its thousands of loads.
  foreach clock $::clocks {
    set_input_delay 0 -clock $clock -add_delay [get_ports $::scan_enable]
  }
  set_max_delay $::scan_enable_delay -from [get_ports $::scan_enable]
  set_false_path -hold -from [get_ports $::scan_enable]

  # Ports that the SDC bounds by path delays alone get zero port delays
  # here, so that OpenSTA's checks and the repairs count their endpoints.
  # Scan inputs keep no hold check, as in sign-off.
  set port 0
  foreach {clock count} $::scan_chains {
    for {set index 0} {$index < $count} {incr index} {
      set_input_delay  0 -clock $clock [get_ports "$::scan_in\[$port\]"]
      set_output_delay 0 -clock $clock [get_ports "$::scan_out\[$port\]"]
      set_false_path -hold -from [get_ports "$::scan_in\[$port\]"]
      incr port
    }
  }
  foreach {port clock} $::async_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
}

# ======================================================================
# Reports
# ======================================================================
proc stage_report {stage} {
  set path [flow_path reports $stage.rpt]
  set out [open $path w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]

  set std_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      set std_area [expr {$std_area + $area}]
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  puts $out [format "%-22s %s" stage $stage]
  puts $out [format "%-22s %.1f x %.1f um" core [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $out [format "%-22s %d" cells $cells]
  puts $out [format "%-22s %.1f um2" cell_area $std_area]
  puts $out [format "%-22s %.1f um2" macro_area $macro_area]
  puts $out [format "%-22s %.1f %%" utilization [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  puts $out [format "%-22s %.1f %%" slvt_share [vt_share SL]]
  if {[llength [sta::all_clocks]]} {
    puts $out [format "%-22s %.1f ps" wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $out [format "%-22s %.1f ps" tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $out [format "%-22s %.1f ps" hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  close $out
  puts [exec cat $path]
}

proc vt_share {flavor} {
  set total 0
  set matched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag]} {
      continue
    }
    incr total
    if {$tag eq $flavor} {
      incr matched
    }
  }
  return [expr {$total ? 100.0 * $matched / $total : 0.0}]
}

proc report_paths {stage count} {
  set path [flow_path reports $stage.paths.rpt]
  report_checks -path_delay max -group_path_count $count -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $path
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# ======================================================================
# Checks
# ======================================================================
proc check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[$mterm getName]"
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] supply pins unconnected, first [lrange $missing 0 4]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and registers with
# several clocks. Pins that match unconstrained_waived are listed and let
# through, for a trial on RTL that is known to be unfinished.
proc check_endpoints {} {
  set failed 0
  foreach problem [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set open {}
    foreach object [lrange $problem 1 end] {
      set waived 0
      foreach pattern [split $::unconstrained_waived] {
        if {[string match $pattern $object]} {
          set waived 1
        }
      }
      if {!$waived} {
        lappend open $object
      }
    }
    puts "[lindex $problem 0] ([llength $open] not waived)"
    foreach object [lrange $open 0 19] {
      puts "  $object"
    }
    if {[llength $open]} {
      set failed 1
    }
  }
  if {$failed} {
    error "timing setup is not clean"
  }
}

# ======================================================================
# Clock tree
# ======================================================================
# Disconnects the clock pins of the named masters and returns them with
# their nets
proc detach_clock_pins {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend detached $iterm [$iterm getNet]
    $iterm disconnect
  }
  return $detached
}

# Whether a clock net lies behind a clock gate, traced back through
# buffers and inverters to its port
proc behind_gate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Gives each detached clock pin a buffer of its own beside it, a copy of
# the nearest leaf buffer of its clock tree fed from that buffer's input,
# so that the macro is clocked with the registers of that leaf. A leaf is
# a net driven by a tree buffer that clocks registers. Leaves behind a
# clock gate are left out: a macro there would miss the cycles in which
# the gate is closed.
proc hang_clock_pins {detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks && [string match clkbuf* [$driver getName]] && ![behind_gate $net]} {
      lappend leaves $net $driver
    }
  }

  foreach {iterm root} $detached {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach {net driver} $leaves {
      if {[clock_source $net] ne [clock_source $root]} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf net for [[$iterm getInst] getName]"
    }
    set leaf_buffer [dict get $leaves $best]
    set feed [[$leaf_buffer findITerm A] getNet]
    set name "clkmacro_[incr ::clock_macro_buffers]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    if {[behind_gate $net]} {
      error "[[$iterm getInst] getName]/clk hangs behind a clock gate on [$best getName]"
    }
    puts [format "%s/clk on its own buffer %s, fed as %s, %.1f um away" [[$iterm getInst] getName] $name \
      [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# Mean clock arrival at the registers below each tree root of a clock.
# A register's root is the net name that the tree builder appends to
# every net of that tree (clknet_..._ROOT), or its clock net itself.
proc tree_means {clock} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![regexp {^clknet_(?:leaf_)?[0-9_]*[0-9]+_(.+)$} $net -> root]} {
      set root $net
    }
    set arrival [clock_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    dict update sums $root entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
      set entry [list [incr count] [expr {$total + $arrival}]]
    }
  }
  set means {}
  dict for {root entry} $sums {
    lassign $entry count total
    dict set means $root [list $count [expr {$total / $count}]]
  }
  return $means
}

proc clock_arrival {pin clock} {
  set worst ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[string match "* $clock ^ (clock*" [$path tag]]} {
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$worst eq "" || $arrival > $worst} {
          set worst $arrival
        }
      }
    }
    $iterator finish
  }
  return $worst
}

# The tree builder puts gated registers on trees of their own behind
# their gates, and clocks them later than the free registers by about the
# gate's delay. This delays the free register tree of a clock with buffers
# at its root until its mean arrival is within half a buffer of the latest
# gated tree.
proc balance_gated_trees {clock buffer} {
  set net [get_nets ${clock}_regs]
  set inserted 0
  for {set round 0} {$round < 8} {incr round} {
    set means [tree_means $clock]
    set free [lindex [dict get $means ${clock}_regs] 1]
    set gated $free
    dict for {root entry} $means {
      if {$root ne "${clock}_regs"} {
        set gated [expr {max($gated, [lindex $entry 1])}]
      }
    }
    puts [format "tree balance round %d: free %.1f ps, latest gated %.1f ps" $round $free $gated]
    if {$round == 0 && $gated - $free < 5.0} {
      break
    }
    if {$round > 0} {
      set step [expr {$free - $last_free}]
      if {$gated - $free < 0.5 * $step} {
        break
      }
    }
    set last_free $free
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net $net -buffer_cell $buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbal_${clock}_$round
    incr inserted
  }
  return $inserted
}

# Setup repair runs without clock reconvergence pessimism removal. With it,
# each move re-propagated the clock tree and repair after the tree made 8
# moves a minute at 138,000 cells; without, 250. The slack it works on is
# then pessimistic by the common clock path's derate, so it errs on the
# safe side. Hold repair keeps the removal, or it would pad every path.
proc repair_setup {args} {
  sta::set_crpr_enabled 0
  set status [catch {repair_timing -setup {*}$args} message]
  sta::set_crpr_enabled 1
  if {$status} {
    error $message
  }
}

# The test ports are held by case analysis, so repair_design takes the
# nets behind them as constant and leaves them alone. R16 kept a 1.36 ns
# slew on a test_mode net through three repairs, which sign-off judges in
# both modes. Those nets are repaired with the case analysis lifted.
proc repair_design_all {args} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Worst paths as one line each: slack, logic depth (cells after the
# launching register or port, buffers included), startpoint and endpoint
proc report_path_summary {stage count} {
  set out [open [flow_path reports $stage.worst.rpt] w]
  puts $out [format "%9s %6s  %-50s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set start ""
    set depth 0
    foreach pin [lreverse [[$path_end path] pins]] {
      set name [get_full_name $pin]
      if {$start eq ""} {
        if {[regexp {/(CLK|clk)$} $name]} {
          set start $name
          set depth -1
        } elseif {[$pin is_top_level_port] && ![sta::is_clock_src $pin]} {
          set start $name
        }
      } elseif {[sta::pin_direction $pin] eq "output"} {
        incr depth
      }
    }
    puts $out [format "%9.1f %6d  %-50s %s" [sta::time_sta_ui [$path_end slack]] $depth $start [get_full_name [$path_end pin]]]
  }
  close $out
}

# SLVT cells are fast and leaky: the final netlist holds at most
# slvt_max_pct of them
proc check_vt_share {} {
  set share [vt_share SL]
  if {$share > $::slvt_max_pct} {
    error [format "SLVT cells are %.1f %% of the netlist, over %s %%" $share $::slvt_max_pct]
  }
}

# Clock pins of the registers that launch or capture each interface's
# ports, as clock and pin pairs
proc port_register_clocks {prefix} {
  set found {}
  set inputs  [get_ports -quiet "${prefix}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${prefix}*" -filter "direction == output"]
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [$path_end pin]]
      if {[$path_end target_clk] ne "NULL" && ![string match ICG* [get_property $cell ref_name]]} {
        lappend found [get_name [$path_end target_clk]] [get_pins -of_objects $cell -filter "name == CLK"]
      }
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      # The path's pins run from the port back through the clock tree, so
      # the first clock pin is the launching register's. R8's measure took
      # the last one, which for a gated register is its clock gate's, about
      # 80 ps earlier.
      set launch ""
      foreach pin [[$path_end path] pins] {
        if {[string match */CLK [get_full_name $pin]]} {
          set launch $pin
          break
        }
      }
      if {$launch ne ""} {
        lappend found [get_name [$path_end target_clk]] $launch
      }
    }
  }
  return $found
}

# Latency of a register's clock pin midway between early and late, as the
# port budgets' mean arrival counts it, in ps
proc register_latency {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return ""
  }
  set corners [dict get $times $clock]
  if {[dict size $corners] == 1} {
    set corner [lindex [dict keys $corners] 0]
  }
  if {![dict exists $corners $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $corners $corner]]
}

proc port_register_latencies {prefix corner} {
  set found {}
  foreach {clock pin} [port_register_clocks $prefix] {
    set latency [register_latency [lindex $pin 0] $clock $corner]
    if {$latency ne ""} {
      lappend found $clock $pin $latency
    }
  }
  return $found
}

# Latency at the registers of each interface against the mean that the
# port budgets count from
proc report_port_clocks {stage prefixes} {
  set corner [lindex $::repair_corners 0]
  set path [flow_path reports $stage.port_clocks.rpt]
  set out [open $path w]
  puts $out [format "%-10s %-6s %9s %9s %9s %9s %9s" interface clock paths min_ps max_ps mean_ps offset_ps]

  foreach prefix $prefixes {
    set latencies [port_register_latencies $prefix $corner]
    if {![llength $latencies]} {
      continue
    }
    set clock [lindex $latencies 0]
    set mean [mean_clock_arrival $clock $corner]
    set values {}
    foreach {name pin value} $latencies {
      lappend values $value
    }
    set values [lsort -real $values]
    set worst 0.0
    foreach value $values {
      set worst [expr {max($worst, abs($value - $mean))}]
    }
    puts $out [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $prefix $clock [llength $values] \
      [lindex $values 0] [lindex $values end] $mean $worst]
  }
  close $out
  puts [exec cat $path]
}

# Balance buffer nearest a register on its clock path, if any
proc upstream_port_buffer {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  for {set step 0} {$step < 12} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clkport_* [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Loads of the buffer go back onto its input net
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Clock buffer that drives a register's clock pin, with the buffer that
# drives it in turn
proc clock_leaf_pair {pin} {
  set leaf [net_driver_inst [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    return ""
  }
  set parent [net_driver_inst [[$leaf findITerm A] getNet]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
    return ""
  }
  return [list $leaf $parent]
}

proc net_driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Port budgets count from the mean arrival, so the registers at the ports
# must be clocked near it. An early register gets a buffer in front of its
# clock pin, one more in each round. A late register loses the balance
# buffer nearest it on its clock path, where an earlier round or stage put
# one. Failing that, where every port register behind its leaf buffer is
# late, the leaf is fed from its parent's input net, a level higher in
# the tree (R9's tree left 36 grant registers 50 ps late on one branch).
proc balance_port_clocks {prefixes window buffer} {
  set corner [lindex $::repair_corners 0]
  set inserted 0
  for {set round 0} {$round < 4} {incr round} {
    set early {}
    set late 0
    set removable {}
    set leaves {}
    set means {}
    foreach prefix $prefixes {
      foreach {clock pin latency} [port_register_latencies $prefix $corner] {
        if {![dict exists $means $clock]} {
          dict set means $clock [mean_clock_arrival $clock $corner]
        }
        set offset [expr {$latency - [dict get $means $clock]}]
        set pair [clock_leaf_pair $pin]
        if {$pair ne ""} {
          dict lappend leaves [[lindex $pair 0] getName] [list $offset {*}$pair]
        }
        if {$offset < -$window} {
          dict lappend early [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
        } elseif {$offset > $window} {
          incr late
          set balance [upstream_port_buffer $pin]
          if {$balance ne ""} {
            dict set removable [$balance getName] $balance
          }
        }
      }
    }
    set raised {}
    if {![dict size $removable]} {
      dict for {name entries} $leaves {
        set least [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
        if {$least > $window} {
          lassign [lindex $entries 0] offset leaf parent
          lappend raised [list $leaf $parent]
        }
      }
    }
    puts [format "port clock round %d: %d early clock nets, %d late registers, %d balance buffers to remove, %d leaves to raise" \
      $round [dict size $early] $late [dict size $removable] [llength $raised]]
    if {![dict size $early] && ![dict size $removable] && ![llength $raised]} {
      break
    }
    # Buffers go in before the database edits, which leave the estimated
    # parasitics stale until the next estimate (EST-0104)
    dict for {net pins} $early {
      set pins [lsort -unique $pins]
      set name clkport_[incr ::clock_port_buffers]
      insert_buffer -net $net -load_pins $pins -buffer_cell $buffer -location [pin_centroid $pins] \
        -buffer_name $name -net_name ${name}_clk
      incr inserted
    }
    dict for {name inst} $removable {
      remove_clock_buffer $inst
      incr inserted -1
    }
    foreach pair $raised {
      lassign $pair leaf parent
      set input [$leaf findITerm A]
      set upper [[$parent findITerm A] getNet]
      $input disconnect
      $input connect $upper
      puts "[$leaf getName] now fed by [$upper getName], ahead of [$parent getName]"
    }
    if {$::flow_stage eq "cts"} {
      estimate_parasitics -placement
    }
  }
  return $inserted
}

proc pin_centroid {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
