# CLOCK DETOURS
# An incremental route reroutes the nets that repair touched without the
# full route's rip-up passes. On hub-place-21's placement it sent a top-tree
# net from x = 20.8 to 2.1 um round u_slice7 and through the channel beside
# it (186 um beyond its pins' box), which made the west flit registers'
# clock 360 ps late and setup -725 ps (run record grade-2). The stages that
# route globally fail on a clock net that runs more than 40 um beyond its
# pins' box, after writing their database for a look.
proc clock_detours {stage} {
  set block [ord::get_db_block]
  set detours {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set guides [$net getGuides]
    if {![llength $guides] || [llength [$net getITerms]] < 2} continue
    set pins_x {}
    set pins_y {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins_x [$box xMin] [$box xMax]
      lappend pins_y [$box yMin] [$box yMax]
    }
    set guide_x {}
    set guide_y {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend guide_x [$box xMin] [$box xMax]
      lappend guide_y [$box yMin] [$box yMax]
    }
    set extra [expr {(([tcl::mathfunc::max {*}$guide_x] - [tcl::mathfunc::min {*}$guide_x]) \
      + ([tcl::mathfunc::max {*}$guide_y] - [tcl::mathfunc::min {*}$guide_y]) \
      - ([tcl::mathfunc::max {*}$pins_x] - [tcl::mathfunc::min {*}$pins_x]) \
      - ([tcl::mathfunc::max {*}$pins_y] - [tcl::mathfunc::min {*}$pins_y])) / double([$block getDbUnitsPerMicron])}]
    if {$extra > 40.0} {
      lappend detours [list $extra [$net getName]]
    }
  }
  set detours [lsort -real -decreasing -index 0 $detours]
  puts [format "%s: %d clock nets routed more than 40 um beyond their pins' box%s" $stage [llength $detours] \
    [expr {[llength $detours] ? [format " (worst %s, +%.1f um)" [lindex $detours 0 1] [lindex $detours 0 0]] : ""}]]
  return $detours
}
