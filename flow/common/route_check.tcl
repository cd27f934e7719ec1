# THE ROUTER'S CHECKER OVER THE WHOLE BLOCK
# The detailed router's count after its last iteration covers the regions
# that iteration worked on. On a routed database that an ECO has routed again
# in part, that count can be 0 while the router's own checker, run afresh
# over the whole block, still finds a marker (an M6 spacing marker between
# the hub's H-tree trunk and another net, after the hub's ECO route). These
# procedures run that checker on the loaded block and read its report.
#
# Run bare over a whole block, the checker also reports markers where its
# tiles cut a wire: the slice's final database, which sign-off's routing
# check passes, gave 398 (same-net spacing, line-end and corner markers on
# M1 to M4, at a few x and y lines). A marker that is real is found again
# by the checker run on a box centred on it, where no tile edge runs through
# it; those of the slice were not.

# Reads a report of the checker into markers, each a dict with the keys
# type, layer, box (um), sources (as printed) and nets (the signal and clock
# nets that the marker names; supply nets, instances, pins and obstructions
# are left out). Fails on a line that it cannot read.
proc route_checker_read {report} {
  if {![file exists $report]} {
    error "route check: the router's checker wrote no report ($report)"
  }
  set block [ord::get_db_block]
  # The checker prints names without the database's escapes (a bus bit's
  # brackets, a slash in a flat name).
  set by_name {}
  foreach net [$block getNets] {
    dict set by_name [string map {\\ {}} [$net getName]] $net
  }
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
      set sources [string trim $sources]
      set nets {}
      foreach source [split $sources " "] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set name [string map {\\ {}} $name]
        if {![dict exists $by_name $name]} {
          error "route check: the checker names net $name, which the block does not have"
        }
        set net [dict get $by_name $name]
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets [$net getName]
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

# Runs drt::check_drc over the whole block, or over box (x0 y0 x1 y1 in um),
# into report and returns its markers.
proc route_checker_markers {report {box {}}} {
  file delete $report
  if {[llength $box]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    drt::check_drc -output_file $report -box [lmap value $box {expr {round($value * $dbu)}}]
  } else {
    drt::check_drc -output_file $report
  }
  return [route_checker_read $report]
}

# A marker's type, layer, box and sources, to tell one from another.
proc route_checker_key {marker} {
  return [list [dict get $marker type] [dict get $marker layer] [dict get $marker box] \
    [lsort [split [dict get $marker sources] " "]]]
}

# The markers that are not among those of an earlier report.
proc route_checker_new {markers before} {
  set known {}
  foreach marker $before {
    dict set known [route_checker_key $marker] 1
  }
  return [lmap marker $markers {
    if {[dict exists $known [route_checker_key $marker]]} continue
    set marker
  }]
}

# The markers that the checker finds again, by type and layer with an
# overlapping box, on a box of half um each way from the marker's own box.
proc route_checker_confirmed {markers report {half 2.5}} {
  set kept {}
  foreach marker $markers {
    lassign [dict get $marker box] x0 y0 x1 y1
    set again [route_checker_markers $report \
      [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]]
    foreach other $again {
      if {[dict get $other type] ne [dict get $marker type] || [dict get $other layer] ne [dict get $marker layer]} continue
      lassign [dict get $other box] u0 v0 u1 v1
      if {$u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1} {
        lappend kept $marker
        break
      }
    }
  }
  return $kept
}

# One line a marker, for a log.
proc route_checker_describe {marker} {
  lassign [dict get $marker box] x0 y0 x1 y1
  set nets [dict get $marker nets]
  if {![llength $nets]} {
    set nets "no signal net ([dict get $marker sources])"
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
