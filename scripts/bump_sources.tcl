# Prints the hub's [power] feed points: one bump every 50 um on each rail,
# on the M9 strap of that rail nearest to the bump's grid point. The VSS
# bumps sit half a pitch off the VDD bumps each way, as in a checkerboard.
read_db $::env(HUB_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0

foreach {net_name start} [list VDD [expr {$pitch / 2}] VSS $pitch] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set points {}
  for {set x $start} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
      set best ""
      set best_distance 1e12
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set px [expr {min(max($x * $dbu, $x0), $x1)}]
        set py [expr {min(max($y * $dbu, $y0), $y1)}]
        set distance [expr {hypot($px - $x * $dbu, $py - $y * $dbu)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$py / $dbu}]]
          if {$x1 - $x0 > $y1 - $y0} {
            set best [list [expr {$px / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
          }
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} {*}$best]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
