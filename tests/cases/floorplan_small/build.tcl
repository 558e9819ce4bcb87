# ----------------------------------------------------------------------
# build.tcl    Database of the small floorplan case
# ----------------------------------------------------------------------
# CASE_FAULT=orientation turns the macro's pins away from the logic.

source flow/lib/flow.tcl
source tests/cases/floorplan_small/setup.tcl
set fault [expr {[info exists ::env(CASE_FAULT)] ? $::env(CASE_FAULT) : "none"}]

read_lef [platform_path lef asap7_tech_1x_201209.lef]
read_lef [platform_path lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [platform_path lef fakeram7_256x34.lef]
read_verilog tests/cases/floorplan_small/design.v
link_design $top

# ======================================================================
# Outline
# ======================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area   [expr {$used / $utilization}]
set a $aspect_ratio
set m $core_margin
set die_height  [expr {(2 * $m * ($a + 1) + sqrt(pow(2 * $m * ($a + 1), 2) - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set core_height [expr {round(($die_height - 2 * $m) / 0.27) * 0.27}]
set core_width  [expr {round(($a * $die_height - 2 * $m) / 0.054) * 0.054}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source [platform_path openRoad make_tracks.tcl]

# ======================================================================
# Macro
# ======================================================================
# North-west corner, so its pins must face east
set core [$block getCoreArea]
set y [expr {floor(([$core yMax] / double($dbu) - 42.0) / 0.048) * 0.048}]
set orient [expr {$fault eq "orientation" ? "R0" : "MY"}]
place_macro -macro_name u_ram -location [list [expr {[$core xMin] / double($dbu)}] $y] -orientation $orient -exact

set inst [$block findInst u_ram]
set halo [expr {round($macro_halo * $dbu)}]
set box  [$inst getBBox]
odb::dbBox_create $inst $halo $halo $halo $halo
odb::dbBlockage_create $block [$core xMin] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$core yMax]
$inst setPlacementStatus FIRM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ======================================================================
# Pins and cells
# ======================================================================
place_pin -pin_name clk   -layer M4 -location {0 8.028}  -pin_size {0.3 0.024} -force_to_die_boundary
place_pin -pin_name in_a  -layer M6 -location {0 12.016} -pin_size {0.3 0.032} -force_to_die_boundary
place_pin -pin_name out_y -layer M4 -location [list [expr {[[$block getDieArea] xMax] / double($dbu)}] 8.028] \
  -pin_size {0.3 0.024} -force_to_die_boundary

set x [expr {[$core xMin] / double($dbu) + 12.0}]
foreach name {launch_reg capture_reg out_inv} {
  place_inst -name $name -location [list $x [expr {[$core yMin] / double($dbu) + 2.7}]] -status PLACED
  set x [expr {$x + 2.16}]
}

write_db $::env(CASE_DB)
