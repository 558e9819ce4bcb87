# ----------------------------------------------------------------------
# check_gate_enables.tcl    No asynchronous reset reaches a clock-gate enable
# ----------------------------------------------------------------------
# Run as: yosys -c scripts/check_gate_enables.tcl
# Reads the RTL of design.json (or GATE_CHECK_RTL, a folder holding the
# same file names) and follows each clock gate's enable back through
# logic to the flops. A reset pin, or a flop with an asynchronous clear,
# in that cone fails the gate: its latch is open while the clock is low,
# so such an edge can clip or split the gated pulse.

yosys -import
package require json

set design [json::json2dict [read [open design.json]]]
set rtl_dir [expr {[info exists ::env(GATE_CHECK_RTL)] ? $::env(GATE_CHECK_RTL) : "rtl"}]
set gate_cell ICGx1_ASAP7_75t_R
set resets [list [dict get $design reset port]]
foreach extra [dict get $design more_resets] {
  lappend resets [dict get $extra port]
}

# ======================================================================
# Design
# ======================================================================
set stub [file join [pwd] build gate_check cells.v]
file mkdir [file dirname $stub]
set fh [open $stub w]
puts $fh "module $gate_cell (output GCLK, input CLK, input ENA, input SE);\nendmodule"
close $fh
read_verilog -lib $stub
foreach model [glob tb/models/fakeram*.v] {
  read_verilog -lib $model
}

set sources {}
foreach name [dict get $design files] {
  lappend sources [file join $rtl_dir [file tail $name]]
}
read_slang -D SYNTHESIS --ignore-assertions --top [dict get $design top] {*}$sources
hierarchy -top [dict get $design top]
yosys proc
flatten
opt_clean

# ======================================================================
# Asynchronous sources
# ======================================================================
set async_sel {}
foreach port $resets {
  lappend async_sel w:$port
}
select -set cleared t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre
lappend async_sel @cleared %co1:+\[Q\] @cleared %d
select -set async {*}$async_sel
tee -q -o build/gate_check/async.txt select -list @async

# ======================================================================
# Enable cones
# ======================================================================
tee -q -o build/gate_check/gates.txt select -list t:$gate_cell
set gates {}
set fh [open build/gate_check/gates.txt]
foreach line [split [read $fh] \n] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    lappend gates $name
  }
}
close $fh

set failed {}
foreach gate $gates {
  set cell "c:[string map {[ \\[ ] \\]} $gate]"
  select -set enable $cell %ci1:+$gate_cell\[ENA\] $cell %d
  tee -q -o build/gate_check/hit.txt select -list @enable %cie* @async %i
  set fh [open build/gate_check/hit.txt]
  set hits [regexp -all -inline {\S+/\S+} [read $fh]]
  close $fh
  if {[llength $hits] > 0} {
    lappend failed "$gate <- [join $hits {, }]"
  }
}

# ======================================================================
# Verdict
# ======================================================================
foreach line $failed {
  puts "gate: $line"
}
if {[llength $gates] == 0} {
  puts "GATES FAIL: no clock gate found"
  exit 1
} elseif {[llength $failed] > 0} {
  puts "GATES FAIL: [llength $failed] of [llength $gates] clock gates take an asynchronous reset in their enable"
  exit 1
} else {
  puts "GATES PASS: [llength $gates] clock gates, no asynchronous reset in any enable"
}
