# ----------------------------------------------------------------------
# pdn.tcl    Power grid of gorse_pac
# ----------------------------------------------------------------------

# ======================================================================
# Supplies
# ======================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================
# The block's supply pins are its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 at the M6 pitch, so that every macro, the 8.93 um ones too, lies under
# an M7 strap that its M6 straps can reach wherever the floorplan puts it
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing (V6.S, and
# the GDS wires check on V8), so their pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Macro grid
# ======================================================================
# Each SRAM has its supplies on M4 stripes across its whole width. Close
# M5 straps over the macro pick them up, and M6 straps carry them to the
# core grid's M7.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.0

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
