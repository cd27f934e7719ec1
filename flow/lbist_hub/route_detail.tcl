set corners ss
set stage_input $::env(HUB_BUILD)/grt.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
set_propagated_clock [all_clocks]
set reports $::env(HUB_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M6-M7

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
write_db $::env(HUB_BUILD)/route.odb
