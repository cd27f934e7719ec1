# Stub of flow/common/route_check.tcl for scripts/route_guard.sh: the router's
# checker over the whole block reports ROUTE_GUARD_MARKERS spacing markers,
# each on the net guard_net, none of them there before the route, and each
# found again on a box centred on it.
proc route_checker_markers {report {box {}}} {
  set markers {}
  for {set index 0} {$index < $::env(ROUTE_GUARD_MARKERS)} {incr index} {
    lappend markers [dict create type "Metal Spacing" layer M6 box [list 1.0 [expr {1.0 + $index}] 1.1 [expr {1.1 + $index}]] \
      sources net:guard_net nets guard_net]
  }
  return $markers
}
proc route_checker_read {report} {
  return {}
}
proc route_checker_new {markers before} {
  return $markers
}
proc route_checker_confirmed {markers report {half 2.5}} {
  return $markers
}
proc route_checker_describe {marker} {
  return "[dict get $marker type] on [dict get $marker layer]: [join [dict get $marker nets] {, }]"
}
proc route_checker_nets {markers} {
  set nets {}
  foreach marker $markers {
    lappend nets {*}[dict get $marker nets]
  }
  return [lsort -unique $nets]
}
