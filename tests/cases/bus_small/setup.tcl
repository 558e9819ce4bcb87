# ----------------------------------------------------------------------
# setup.tcl    Settings of the small bus plan case
# ----------------------------------------------------------------------

set top               bus_small
set sdc_func          tests/cases/bus_small/bus_small.sdc
set clocks            {clk}
set vt_flavors        {L}
set macros            {}
set scan_enable       scan_en
set scan_enable_delay 5000
set clock_wire_layer  M5
set scan_in           scan_in
set scan_out          scan_out
set scan_chains       {}
set async_inputs      {}
