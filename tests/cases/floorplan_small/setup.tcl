# ----------------------------------------------------------------------
# setup.tcl    Settings of the small floorplan case
# ----------------------------------------------------------------------

set top            small
set vt_flavors     {L}
set macros         {fakeram7_256x34}
set utilization    0.2
set aspect_ratio   0.5
set core_margin    2.16
set site           asap7sc7p5t
set macro_halo     2.0
set pin_order      tests/cases/floorplan_small/pins.txt
set signal_layers  {M1 M7}
set route_layers   {M2 M7}
set clock_layers   {M4 M7}
set scan_chains    {}
set scan_in        scan_in
set scan_out       scan_out
set sync_first     meta
