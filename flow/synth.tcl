# ----------------------------------------------------------------------
# synth.tcl    Yosys synthesis to ASAP7 at the slow corner
# ----------------------------------------------------------------------

yosys -import
source flow/lib/flow.tcl
flow_begin synth

# ======================================================================
# Libraries
# ======================================================================
set cell_libs  [liberty_files ss $synth_vts]
set flop_lib   [lindex [liberty_files ss [lindex $synth_vts 0]] end]
set macro_libs [macro_liberty_files]

foreach lib [concat [liberty_files ss $vt_flavors] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ======================================================================
# Read and elaborate
# ======================================================================
if {[info exists ::env(RTL_FILES)]} {
  set sources $::env(RTL_FILES)
} else {
  set sources [concat $rtl_package [lsort [lsearch -all -inline -not -exact [glob $rtl_dir/*.sv] $rtl_package]]]
}
puts "sources: $sources"

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions {*}$slang_options --top $top {*}$sources
hierarchy -check -top $top

# ======================================================================
# Register arrays
# ======================================================================
# Unpacked arrays come in as memories. Map them to flops word by word
# before synth can widen, merge or retime them, so that each flop keeps
# the RTL name array[index][bit] that the rtl check matches on.
yosys proc
flatten
memory_collect
memory_map
opt_clean

# Word flops of the arrays start at 0 for synthesis only. Without a start
# value, opt folds a word bit that is only ever written 1 (the bank bits of
# u_req_queue.cache_id) into a constant, and the rtl check then finds the
# RTL flop without a partner. The values are dropped before mapping.
setundef -zero -init t:\$dff c:\$memory* %i %co:+\[Q\] w:* %i

# ======================================================================
# Generic synthesis
# ======================================================================
# No ABC here and no adder map: the full adder cells of the kit made
# arithmetic slow, and ABC maps the whole netlist once, for delay, below.
# State machines keep their RTL encoding, because the rtl check pairs
# their state bits by name and failed on the recoded ones.
synth -top $top -flatten -nofsm -noabc -booth -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]

chformal -remove
delete t:\$print
opt -purge

# ======================================================================
# Clock gates
# ======================================================================
# Registers that share an enable over a wide word can get one gate. Its
# SE pin is tied low here and joined to scan_en when the scan flops go in.
if {$clockgate_min_ffs > 0} {
  clockgate -pos $clockgate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clockgate_min_ffs
}

# ======================================================================
# Registers
# ======================================================================
# Name each register after the bit it holds before mapping, so that the
# netlist and the RTL match by name.
setattr -unset init
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ======================================================================
# Logic mapping
# ======================================================================
set constraints [flow_path abc.constr]
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_L"
puts $out "set_load 3.898"
close $out

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -script [file join $::env(FLOW_HOME) scripts $abc_script] {*}$abc_libs {*}$dont_use_args \
  -constr $constraints -D $clock_period

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# ======================================================================
# Results
# ======================================================================
tee -o [flow_path reports synth_check.rpt] check
tee -o [flow_path reports synth_stat.rpt] stat {*}[concat {*}[lmap lib [concat $cell_libs $macro_libs] {list -liberty $lib}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [flow_path synth.v]

# ======================================================================
# Cell count
# ======================================================================
# Buffers and ties are counted apart from the logic cells
set counts {total 0 buffers 0 ties 0 registers 0 macros 0}
set stat [open [flow_path reports synth_stat.rpt]]
while {[gets $stat line] >= 0} {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeram\S+)$} $line -> count cell]} {
    continue
  }
  dict incr counts total $count
  switch -regexp $cell {
    {^(BUF|HB)}        { dict incr counts buffers $count }
    {^TIE}             { dict incr counts ties $count }
    {^(DFF|SDF|ASYNC)} { dict incr counts registers $count }
    {^fakeram}         { dict incr counts macros $count }
  }
}
close $stat
dict set counts logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
set out [open [flow_path reports synth_cells.rpt] w]
dict for {name count} $counts {
  puts $out [format "%-10s %7d" $name $count]
}
close $out
puts [read [open [flow_path reports synth_cells.rpt]]]
flow_end
