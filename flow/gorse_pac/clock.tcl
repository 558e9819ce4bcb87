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

set cts_arguments [list \
  -root_buf $cts_root \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -repair_clock_nets]
