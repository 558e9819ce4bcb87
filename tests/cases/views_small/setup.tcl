# ----------------------------------------------------------------------
# setup.tcl    Settings of the small views case
# ----------------------------------------------------------------------

set top           views_small
set vt_flavors    {L}
set macros        {}
