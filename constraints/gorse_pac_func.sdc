# ----------------------------------------------------------------------
# gorse_pac_func.sdc    Functional mode constraints, gorse_pac
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================
set clk_period  1205
set hclk_period 2500

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# ======================================================================
# Mode
# ======================================================================
# Scan enable off: registers and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Reset bypass off: units take their resets from the synchronizers
set_case_analysis 0 [get_ports test_mode]

# ======================================================================
# Derates, drivers and loads
# ======================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have one timing view for every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ======================================================================
# clk interfaces
# ======================================================================
set clk_ref [at_mean_arrival clk]

# Requests
set_input_delay  {*}$clk_ref -max [expr {0.50 * $clk_period}] [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$clk_ref -min 0                             [get_ports {req_valid req_data[*]}]
set_output_delay {*}$clk_ref -max [expr {0.50 * $clk_period}] [get_ports req_ready]
set_output_delay {*}$clk_ref -min 0                             [get_ports req_ready]

# Completions
set_input_delay  {*}$clk_ref -max [expr {0.40 * $clk_period}] [get_ports {cpl_valid cpl_data[*]}]
set_input_delay  {*}$clk_ref -min 0                             [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$clk_ref -max [expr {0.40 * $clk_period}] [get_ports cpl_ready]
set_output_delay {*}$clk_ref -min 0                             [get_ports cpl_ready]

# Grants
set_input_delay  {*}$clk_ref -max [expr {0.65 * $clk_period}] [get_ports gnt_ready]
set_input_delay  {*}$clk_ref -min 0                             [get_ports gnt_ready]
set_output_delay {*}$clk_ref -max [expr {0.65 * $clk_period}] [get_ports {gnt_valid gnt_data[*]}]
set_output_delay {*}$clk_ref -min 0                             [get_ports {gnt_valid gnt_data[*]}]

# Feedthrough
set_input_delay  {*}$clk_ref -max [expr {0.45 * $clk_period}] [get_ports {ft_in_valid ft_in_data[*]}]
set_input_delay  {*}$clk_ref -min 0                             [get_ports {ft_in_valid ft_in_data[*]}]
set_output_delay {*}$clk_ref -max [expr {0.45 * $clk_period}] [get_ports {ft_out_valid ft_out_data[*]}]
set_output_delay {*}$clk_ref -min 0                             [get_ports {ft_out_valid ft_out_data[*]}]

# ======================================================================
# hclk interfaces
# ======================================================================
set hclk_ref [at_mean_arrival hclk]

# AHB-Lite slave
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$hclk_ref -max [expr {0.50 * $hclk_period}] $ahb_inputs
set_input_delay  {*}$hclk_ref -min 0                              $ahb_inputs
set_output_delay {*}$hclk_ref -max [expr {0.50 * $hclk_period}] $ahb_outputs
set_output_delay {*}$hclk_ref -min 0                              $ahb_outputs

# AHB reset. The fabric releases hresetn at an hclk edge, and the AHB half
# takes it through one stage, so the release must meet that flop's
# recovery and removal window with the same budget as the other inputs.
set_input_delay  {*}$hclk_ref -max [expr {0.50 * $hclk_period}] [get_ports hresetn]
set_input_delay  {*}$hclk_ref -min 0                              [get_ports hresetn]

# ======================================================================
# Scan chains
# ======================================================================
# The specification gives the scan ports no budget, so they carry no
# port delay. Chains 0 to 15 run in clk and chain 16 in hclk, before and
# after stitching, and each port is bounded to half its clock's period.
# The bound leaves out the tree's latency, because the chain registers sit
# wherever placement puts them and the tester samples at its own time.
set scan_in_clk  {}
set scan_out_clk {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_in_clk  "scan_in\[$chain\]"
  lappend scan_out_clk "scan_out\[$chain\]"
}

# From the tester to the first register of chains 0 to 15
set_max_delay [expr {0.50 * $clk_period}] -ignore_clock_latency -from [get_ports $scan_in_clk]

# From the last register of chains 0 to 15 to the tester
set_max_delay [expr {0.50 * $clk_period}] -ignore_clock_latency -to [get_ports $scan_out_clk]

# From the tester to the first register of chain 16
set_max_delay [expr {0.50 * $hclk_period}] -ignore_clock_latency -from [get_ports {scan_in[16]}]

# From the last register of chain 16 to the tester
set_max_delay [expr {0.50 * $hclk_period}] -ignore_clock_latency -to [get_ports {scan_out[16]}]

# ======================================================================
# Resets
# ======================================================================
# rst_n is asynchronous and reaches only the clear pins of the reset
# synchronizers. Its release is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# No hold check on rst_n, because the synchronizers absorb a release
# that lands on a clock edge.
set_false_path -hold -from [get_ports rst_n]

# hresetn is timed as an hclk input (AHB-Lite slave above). Its path
# into the bridge's two-stage clk synchronizer starts at that input delay
# of half an hclk period, which alone exceeds the one clk period bound of
# the crossings below, so it has a bound of its own: the input budget plus
# one clk period (2,455 ps). A request of the AHB half is held until it is
# acknowledged, so the order in which the core half sees the release and
# the first request does not matter.
set_max_delay [expr {0.50 * $hclk_period + $clk_period}] -ignore_clock_latency \
  -from [get_ports hresetn] -to [get_clocks clk]

# ======================================================================
# Crossings between clk and hclk
# ======================================================================
# The AHB bridge crosses by a four-phase request and acknowledge through
# two-flop synchronizers, and holds address, write data and read data
# stable while the handshake is open. Each crossing path is bounded to
# one clk period, so held data settles before its synchronized strobe
# is used.

# Request, address and write data into clk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Acknowledge, read data and core_ready into hclk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# No hold check into clk: the synchronizers and the held data absorb it
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# No hold check into hclk, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
