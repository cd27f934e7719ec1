source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice
set reports $build/reports
file mkdir $reports

read_db $build/grt.odb
read_libraries {ss ff}
set_repair_defaults
set ::clock_tree_built 1
read_constraints constraints/lbist_slice.func.sdc
source flow/lbist_slice/flow_mode.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/route.odb

# The extraction below drops the router's patches, so the database is
# written first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# REPORTS
set stage route
source flow/lbist_slice/report_stage.tcl
