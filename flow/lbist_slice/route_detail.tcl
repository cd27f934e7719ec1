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
detailed_route \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
write_db $build/route.odb

# The extraction below drops the router's patches, so the database is
# written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/route.spef
}

# REPORTS
set stage route
source flow/lbist_slice/report_stage.tcl
