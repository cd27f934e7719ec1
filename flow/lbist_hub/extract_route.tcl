# Extracts the routed hub for the ECO, in a session of its own: an
# extraction drops the router's patches from the database in memory, so the
# ECO's session reads this SPEF and never extracts before it writes.
set corners ss
set stage_input $::env(HUB_BUILD)/route.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HUB_BUILD)/route.spef
