# ----------------------------------------------------------------------
# setup.tcl    Block settings for gorse_pac
# ----------------------------------------------------------------------

# ======================================================================
# Design
# ======================================================================
set top               gorse_pac
set rtl_package       rtl/gpac_pkg.sv
set rtl_dir           rtl
set sdc_func          constraints/gorse_pac_func.sdc
set sdc_shift         constraints/gorse_pac_shift.sdc
set clocks            {clk hclk}
set async_inputs      {rst_n clk hresetn hclk}
set clock_period      1205
set unconstrained_waived {}

# ======================================================================
# Libraries
# ======================================================================
# LVT comes first, so flops, clock gates and clock buffers are LVT.
# Synthesis maps to LVT and RVT only, and repair may also take SLVT.
set vt_flavors        {L R SL}
set synth_vts         {L R}
set slvt_max_pct      32
set macros            {fakeram7_256x34 fakeram_256x64 fakeram_256x128 fakeram7_256x32}

# DFFHQx4 and DFFLQx4 have no scan twin
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*DC_ASAP7*}
set tie_high          {TIEHIx1_ASAP7_75t_L H}
set tie_low           {TIELOx1_ASAP7_75t_L L}
set min_buffer        {BUFx2_ASAP7_75t_L A Y}

# ======================================================================
# Synthesis
# ======================================================================
set slang_options     {}
set abc_script        abc_area.script
set clockgate_cell    ICGx1_ASAP7_75t_L

# No inferred clock gates. With them, most registers sat on 200 gated
# subtrees that the tree builder balanced against the free registers only
# coarsely: arrivals spread over 125 ps, and gate enables were launched
# 330 ps after their gates were clocked. The RTL's own gates stay.
set clockgate_min_ffs 0

# ======================================================================
# Floorplan
# ======================================================================
set utilization       0.53
set aspect_ratio      2.5

# Frozen outline, from the 31,509 um2 of cells and macros that synthesis
# gives the frozen RTL, at 53% and 5:2 for the die
set die_size          {393.12 157.14}

set core_margin       2.16
set site              asap7sc7p5t
set macro_halo        2.0
# North and south macros whose facing edges lie closer than this (um)
# get a soft placement blockage over the channel between them, reaching
# corner_reach (um) past their corners along their sides. R12's 15 um
# drew the descriptors' write data away from their macros (-118.2 ps
# after the tree, against -17.8 ps for R11 without it).
set corner_channel    30.0
set corner_reach      0.0
set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25
set pin_order         flow/gorse_pac/pins.txt

# ======================================================================
# Scan
# ======================================================================
set scan_enable       scan_en
set scan_in           scan_in
set scan_out          scan_out
set scan_chains       {clk 16 hclk 1}
set scan_twins        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first        meta
set scan_enable_delay 5000

# ======================================================================
# Placement
# ======================================================================
set place_density     0.62

# Port registers and the cells between them and their pins are placed
# beside the pins (edges.tcl): the feedthrough stages, the completion
# port's flops and the grant port's output register and ready logic
set edge_stages       {west ft_in_* east ft_out_* west cpl_* east gnt_*}
set edge_depth        12.0
set edge_levels       3
set edge_fanout       4
set max_displacement  {1500 300}

# The feedthrough's east stage inputs each pass two buffers held in these
# columns (x range, then the range of heights over which the bits are
# spread in the registers' order, um; edges.tcl), in the open area above
# the scheduler's tall SRAMs. R13 moved the first column below the
# descriptor row (x 268 to 280 um, 88.5 to 110 um): it routed globally
# without overflow too, but ended global routing at -241.2 ps on the
# descriptors' write data, with 5,472 hold buffers in the tree stage,
# where these columns (R11b) ended at 0.0 ps with 4,483.
set waypoint_registers {u_feedthrough.*east_data_n*_reg u_feedthrough.east_valid_reg}
set waypoint_columns  {{283.0 291.0 90.0 150.0} {343.0 354.0 90.0 150.0}}
set waypoint_buffer   {BUFx4_ASAP7_75t_L A Y}
set setup_margin      0.0
set place_repair_tns  20
set place_max_util    70
set hold_margin       10

# Repair after the tree and at global routing works on the worst fifth of
# the failing endpoints: on all of them, the first pass after the tree had
# not ended after 50 minutes at 138,000 cells.
set repair_tns        20

# ======================================================================
# Clock tree
# ======================================================================
set cts_buffers       {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root          BUFx16f_ASAP7_75t_L
set clock_wire_layer  M5
set balance_buffer    BUFx4_ASAP7_75t_L

# Registers at the ports are held to 40 ps of the mean arrival, inside the
# specification's 5% of the clock period, so that routing can add skew
set port_clock_window 40

# Scan chains are regrouped after the tree in bands of this width (ps) of
# clock arrival at the hold corner. A shift step between bands runs from
# a later clock to an earlier one.
set chain_arrival_band 10

# ======================================================================
# Routing
# ======================================================================
# Signals may use M1 to M7 and the router takes M2 up, M1 being left to
# pin access. M8 and M9 carry power only.
set signal_layers     {M1 M7}
set route_layers      {M2 M7}
set clock_layers      {M4 M7}

# ======================================================================
# Global routing
# ======================================================================
# Capacity withheld from global routing, by layer. R9 withheld 45% of M2
# and 40% of M3 to push long nets up: the router then needed all 50 of its
# extra iterations (1 h 29 min) and left 38 overflowed edges, with 11% more
# wire; 35% and 30% had not converged after 22. R8's 25% on every layer
# routed without overflow in 14 min. Over the 18 macros M1 to M4 are
# blocked, so M6 is the only horizontal layer there and M5 and M7 the
# only vertical ones; M6 and M7 carry no cell pins anywhere, so they keep
# 10%. With 25% on them, R10 and R11 crossed the first scheduler slice on
# an overfull M6 and their extra passes pushed the excess round the
# slice's corners; on R11's tree database the router then met capacity
# after four extra passes (1 min 37 s, 1,463,769 um) with M6 and M7 at 10%.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10}

# Share of nets, worst slack first, that global routing assigns to layers
# by their resistance. With none, long nets stayed on M2 and M3 and setup
# at SS fell from -52.9 ps after the tree to -557 ps at global route.
set grt_critical_nets 30

# ======================================================================
# Corners
# ======================================================================
set place_corners     {ss}
set repair_corners    {ss ff}

# ======================================================================
# Finish
# ======================================================================
# Fillers only: decap cells dropped in after routing can break spacing
# Rows take the flavor of the cells on them, so each flavor brings its own.
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
