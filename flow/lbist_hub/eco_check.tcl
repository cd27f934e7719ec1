# HUB ECO: THE ROUTER'S CHECKER BEFORE THE DETAILED ROUTE
# Run by eco.tcl in a session of its own, so that the checker's memory
# (24 GB on the hub) is freed before the route's sessions start. Writes the
# checker's report of the whole edited database (eco_edit.odb) as
# reports/eco_checker_before.rpt, against which each route attempt counts
# new markers.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(HUB_SLICE_LEF)
read_db $::env(HUB_BUILD)/eco_edit.odb
source $::env(HUB_ROOT)/flow/common/route_check.tcl
set before [route_checker_markers $::env(HUB_BUILD)/reports/eco_checker_before.rpt]
puts "eco: the router's checker found [llength $before] markers over the whole block before the detailed route"
