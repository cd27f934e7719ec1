# Silent-input interrupt: detailed route of the changed nets.
# On a routed database the router can stop with DRT-1231 (a pin without
# access point) on a net that the change did not touch, as the hub's timing
# ECO found. Each attempt is a session of its own, from the repaired
# database, with the wires of every net named so far by DRT-1231 destroyed
# (at most three attempts). The stage fails on a route that ends with any
# violation.
set reports $::env(SILENT_BUILD)/reports
file delete $::env(SILENT_BUILD)/route.odb
close [open $reports/route_access_nets.txt w]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set log $::env(SILENT_BUILD)/route_$attempt.log
  set status [catch {exec openroad -no_init -no_splash -exit -threads $::env(SILENT_THREADS) \
    $::env(HUB_ROOT)/eco/silent_irq/route_attempt.tcl > $log 2>@1} message options]
  foreach line [split [exec cat $log] \n] {
    if {[string match route:* $line]} {
      puts $line
    }
  }
  if {!$status} break
  set code [lindex [dict get $options -errorcode] end]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 3} {
    error "route: detailed route attempt $attempt failed (see [file tail $log])"
  }
  if {$attempt == 3} {
    error "route: detailed route stopped on pins without access point three times"
  }
}
