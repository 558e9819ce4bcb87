# ----------------------------------------------------------------------
# clock.tcl    Clock tree settings of gorse_pac
# ----------------------------------------------------------------------

# ======================================================================
# Tree
# ======================================================================
# The SRAM clock pins leave the tree builder: it would put them on a
# tree of their own and clock them well before the registers. They are
# hung on the register tree afterwards.
set clock_detached_masters $macros

# The tree builder takes the clock gates for macros and clusters them in
# fours up to 176 um across by default. A leaf net then ran 130 um to one
# gate (R4c), and the gate's clock pin had a slew of 63 ps at TT against
# the 60 ps limit, so gate clusters are kept to 40 um.
set cts_arguments [list \
  -root_buf $cts_root \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 40 \
  -repair_clock_nets]
