# Stand-in for flow/lbist_hub/eco_check.tcl in scripts/route_guard.sh's loop
# cases: the report before the route holds no marker.
close [open $::env(HUB_BUILD)/reports/eco_checker_before.rpt w]
puts "eco: the router's checker found 0 markers over the whole block before the detailed route"
