# ----------------------------------------------------------------------
# check_cells.tcl    SLVT share and cell counts of a database
# ----------------------------------------------------------------------
# openroad -exit scripts/check_cells.tcl, with BUILD_DIR and BLOCK as for
# the flow. CHECK_DB names the database or DEF (default route.odb),
# CHECK_SETUP other settings.

set setup_file [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$::env(BLOCK)/setup.tcl"}]
set design     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/route.odb"}]

proc verdict {result message} {
  puts "CELLS $result $message"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

if {[catch {source $setup_file} message]} {
  verdict FAIL "settings $setup_file not read: $message"
}
if {![info exists slvt_max_pct]} {
  verdict FAIL "$setup_file sets no slvt_max_pct"
}
if {![file exists $design]} {
  verdict FAIL "no database $design"
}

# ======================================================================
# Read
# ======================================================================
if {[file extension $design] eq ".def"} {
  source flow/lib/flow.tcl
  foreach lef [lef_files] {
    read_lef $lef
  }
  set status [catch {read_def $design} message]
} else {
  set status [catch {read_db $design} message]
}
if {$status} {
  verdict FAIL "$design not read: $message"
}
set block [ord::get_db_block]

# ======================================================================
# Count
# ======================================================================
# Hold repair names its buffers hold<N>. The kit's HB cells are delay
# cells, which only hold repair would pick.
set cells    0
set slvt     0
set buffers  0
set hold     0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* $name]} {
    incr hold
  } elseif {[string match BUF* $name]} {
    incr buffers
  }
}
if {!$cells} {
  verdict FAIL "no standard cells in $design"
}
if {$unplaced} {
  verdict FAIL "$unplaced of $cells cells unplaced in $design"
}

set share [expr {100.0 * $slvt / $cells}]
set logic [expr {$cells - $buffers - $hold}]
puts [format "%-16s %s" database $design]
puts [format "%-16s %d" cells $cells]
puts [format "%-16s %d" slvt_cells $slvt]
puts [format "%-16s %.1f %%" slvt_share $share]
puts [format "%-16s %d" buffers $buffers]
puts [format "%-16s %d" hold_cells $hold]
puts [format "%-16s %d" logic_cells $logic]

set figures [format "SLVT %.1f%% of %d cells (limit %s%%), %d buffers, %d hold cells, %d logic cells" \
  $share $cells $slvt_max_pct $buffers $hold $logic]
verdict [expr {$share <= $slvt_max_pct ? "PASS" : "FAIL"}] $figures
