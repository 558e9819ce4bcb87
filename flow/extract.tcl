# ----------------------------------------------------------------------
# extract.tcl    Parasitics of the finished block for the ECO round
# ----------------------------------------------------------------------
# A session of its own: extract_parasitics drops the router's patches
# from the database it runs on, so the session that writes the final
# database never extracts before writing it. In R2 the final database
# had been written after an extraction, and the sign-off routing check
# found 40,751 minimum-area markers on M2 to M6 where the router had
# left none.

source flow/lib/flow.tcl
flow_begin extract

open_stage finish $repair_corners
set_flow_rc
extract_parasitics -ext_model_file [platform_path rcx_patterns.rules]
write_spef [flow_path finish.spef]

flow_end
