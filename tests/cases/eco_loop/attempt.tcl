# Stand-in for flow/lbist_hub/eco_route.tcl in scripts/route_guard.sh's loop
# cases: records the database and list that eco.tcl's loop passed, then
# exits with the next status in ECO_LOOP_CODES (a file).
set channel [open $::env(HUB_BUILD)/attempts.txt a]
puts $channel "[file tail $::env(HUB_ECO_ROUTE_INPUT)] [file tail $::env(HUB_ECO_ROUTE_NETS)]"
close $channel
set codes [split [string trim [exec cat $::env(ECO_LOOP_CODES)]] " "]
set channel [open $::env(ECO_LOOP_CODES) w]
puts $channel [join [lrange $codes 1 end] " "]
close $channel
exit [lindex $codes 0]
