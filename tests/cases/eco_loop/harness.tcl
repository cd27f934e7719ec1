# Runs the detailed-route part of flow/lbist_hub/eco.tcl (from its heading
# DETAILED ROUTE to the end) with one net touched, the database writes and
# the router's checker stubbed (scripts/route_guard.sh).
set touched 1
rename write_db {}
proc write_db {path} { puts "stub: write_db [file tail $path]" }
set channel [open $::env(ECO_LOOP_SCRIPT) r]
set text [read $channel]
close $channel
set start [string first "# DETAILED ROUTE\n" $text]
if {$start < 0} {
  error "eco loop: no DETAILED ROUTE heading in $::env(ECO_LOOP_SCRIPT)"
}
eval [string range $text $start end]
puts "eco loop: ended"
