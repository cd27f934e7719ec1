# THE ROUTER'S CHECKER OVER THE WHOLE BLOCK
# The detailed router's count after its last iteration covers the regions
# that iteration worked on. On a routed database that an ECO has routed again
# in part, that count can be 0 while the router's own checker, run afresh
# over the whole block, still finds a marker (an M6 spacing marker between
# the hub's H-tree trunk and another net, after the hub's ECO route). These
# procedures run that checker on the loaded block and read its report.

# Runs drt::check_drc over the whole block into report and returns its
# markers, each a dict with the keys type, layer, box (um) and nets (the
# signal and clock nets that the marker names; supply nets, instances, pins
# and obstructions are left out). Fails on a report that it cannot read
# line by line.
proc route_checker_markers {report} {
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    error "route check: the router's checker wrote no report ($report)"
  }
  set block [ord::get_db_block]
  set channel [open $report r]
  set lines [split [read $channel] \n]
  close $channel
  set markers {}
  set marker {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[dict size $marker]} {
        error "route check: marker of type [dict get $marker type] without a box in $report"
      }
      set marker [dict create type $type]
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      if {![dict exists $marker type] || [dict exists $marker sources]} {
        error "route check: sources out of place in $report: $line"
      }
      set nets {}
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "route check: the checker names net $name, which the block does not have"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $name
      }
      dict set marker sources $sources
      dict set marker nets [lsort -unique $nets]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {![dict exists $marker sources]} {
        error "route check: box out of place in $report: $line"
      }
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } else {
      error "route check: unread line in $report: $line"
    }
  }
  if {[dict size $marker]} {
    error "route check: marker of type [dict get $marker type] without a box in $report"
  }
  return $markers
}

# One line a marker, for a log.
proc route_checker_describe {marker} {
  lassign [dict get $marker box] x0 y0 x1 y1
  set nets [dict get $marker nets]
  if {![llength $nets]} {
    set nets "no signal net ([string trim [dict get $marker sources]])"
  }
  return [format "%s on %s at %.3f %.3f um: %s" [dict get $marker type] [dict get $marker layer] \
    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [join $nets {, }]]
}

# The nets to route again so that the markers go: every signal net that a
# marker names, but for a marker that also names another net, the clock
# tree's own nets (htree_*), whose wide wires and places the tree's balance
# rests on. A marker that names no signal net is not mended by routing, and
# makes this fail.
proc route_checker_nets {markers} {
  set nets {}
  foreach marker $markers {
    set named [dict get $marker nets]
    if {![llength $named]} {
      error "route check: a marker that routing cannot mend: [route_checker_describe $marker]"
    }
    set others [lsearch -all -inline -not -glob $named htree_*]
    if {[llength $others]} {
      set named $others
    }
    lappend nets {*}$named
  }
  return [lsort -unique $nets]
}
