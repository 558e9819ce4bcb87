# ----------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins and taps
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
flow_begin floorplan

set_thread_count $::env(THREADS)
read_technology
read_corners $place_corners
read_verilog [flow_path synth.v]
link_design $top
read_flow_sdc
check_endpoints

# ======================================================================
# Outline
# ======================================================================
# The core holds the synthesized cells and the macros at the starting
# utilization. The die, the core and its margin together, is a rectangle
# of aspect_ratio with its long side east-west.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  set site_lef [$lib findSite $site]
  if {$site_lef ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site_lef getWidth] / double($dbu)}]
set row_height  [expr {[$site_lef getHeight] / double($dbu)}]
set core_area   [expr {$used / $utilization}]

# Die height from (a h - 2 m)(h - 2 m) = core area
set a $aspect_ratio
set m $core_margin
set die_height  [expr {(2 * $m * ($a + 1) + sqrt(pow(2 * $m * ($a + 1), 2) - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set core_height [expr {round(($die_height - 2 * $m) / $row_height) * $row_height}]
set core_width  [expr {round(($a * $die_height - 2 * $m) / $site_width) * $site_width}]
puts [format "cells and macros %.1f um2, at %.0f%% a die of %.2f x %.2f um" $used [expr {100 * $utilization}] \
  [expr {$core_width + 2 * $m}] [expr {$core_height + 2 * $m}]]

if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width  [expr {$die_width - 2 * $m}]
  set core_height [expr {$die_height - 2 * $m}]
  puts [format "frozen die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" $die_width $die_height \
    $core_width $core_height [expr {100.0 * $used / ($core_width * $core_height)}]]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source [platform_path openRoad make_tracks.tcl]

# ======================================================================
# Macros and pins
# ======================================================================
source [file join flow $::env(BLOCK) floorplan.tcl]

# ======================================================================
# Taps
# ======================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
stage_report floorplan
flow_end
