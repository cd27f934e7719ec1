set corners ss
set stage_input $::env(HUB_BUILD)/grt.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
set_propagated_clock [all_clocks]
set reports $::env(HUB_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M6-M7

# DETAILED ROUTE
utl::teeStringBegin
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
set log [utl::teeStringEnd]

# The stage fails on a route that ends with any violation, by the router's
# own count after its last iteration (as the ECO's eco_route.tcl does); the
# database is kept for a look.
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {![llength $counts]} {
  error "route: no violation count in the detailed route's log"
}
set violations [lindex $counts end]
puts "route: detailed route ended with $violations violations"
if {$violations > 0} {
  write_db $::env(HUB_BUILD)/route_violations.odb
  error "route: $violations routing violations left (reports/route_drc.rpt, route_violations.odb)"
}
write_db $::env(HUB_BUILD)/route.odb
