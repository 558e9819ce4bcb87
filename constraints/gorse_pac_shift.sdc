# ----------------------------------------------------------------------
# gorse_pac_shift.sdc    Scan shift mode constraints, gorse_pac
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================
# The tester shifts both domains at 100 MHz
set clk_period  10000
set hclk_period 10000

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
# Scan enable on: registers shift and clock gates open
set_case_analysis 1 [get_ports scan_en]

# Reset bypass on: rst_n and hresetn drive the unit resets directly
set_case_analysis 1 [get_ports test_mode]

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
# Functional ports
# ======================================================================
# The specification budgets functional ports in functional mode only, so
# here they carry no port delay. Their paths still reach and leave the
# registers while shifting, and are bounded to half a shift period.
set inputs  [get_ports {req_valid req_data[*] cpl_valid cpl_data[*] gnt_ready ft_in_valid ft_in_data[*]
                        ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set outputs [get_ports {req_ready cpl_ready gnt_valid gnt_data[*] ft_out_valid ft_out_data[*]
                        ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# From the inputs to the registers
set_max_delay [expr {0.50 * $clk_period}] -from $inputs

# From the registers to the outputs
set_max_delay [expr {0.50 * $clk_period}] -to $outputs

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
# rst_n is asynchronous. With the bypass on it also reaches the unit
# resets, and the tester holds it while shifting. Its paths are bounded
# to one shift period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# No hold check on rst_n, because the tester holds it while it shifts
set_false_path -hold -from [get_ports rst_n]

# hresetn likewise reaches the AHB unit resets through the bypass, and
# is bounded to one shift period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]

# No hold check on hresetn, because the tester holds it while it shifts
set_false_path -hold -from [get_ports hresetn]

# ======================================================================
# Crossings between clk and hclk
# ======================================================================
# The AHB bridge crosses by a four-phase request and acknowledge through
# two-flop synchronizers, and holds address, write data and read data
# stable while the handshake is open. Each crossing path is bounded to
# one shift period, so held data settles before its synchronized strobe
# is used. No scan chain crosses between the domains.

# Request, address and write data into clk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Acknowledge, read data and core_ready into hclk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# No hold check into clk: the synchronizers and the held data absorb it
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# No hold check into hclk, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
