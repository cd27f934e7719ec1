# Spreads pins evenly along one die edge between two offsets (um) from its
# west or south end, each on a routing track of its layer.
proc place_edge_pins {pins side from to layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set depth 0.192
  set index 0
  foreach pin $pins {
    set offset [expr {$from + $index * $step}]
    if {$side in {north south}} {
      set x [expr {[$die xMin] / double($dbu) + $offset}]
      set x [snap_to_track $track_grid x $x $dbu]
      set y [expr {$side eq "north" ? [$die yMax] / double($dbu) - $depth / 2 : [$die yMin] / double($dbu) + $depth / 2}]
      set size [list $width $depth]
    } else {
      set y [expr {[$die yMin] / double($dbu) + $offset}]
      set y [snap_to_track $track_grid y $y $dbu]
      set x [expr {$side eq "east" ? [$die xMax] / double($dbu) - $depth / 2 : [$die xMin] / double($dbu) + $depth / 2}]
      set size [list $depth $width]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -placed_status
    incr index
  }
}

proc snap_to_track {track_grid axis value dbu} {
  set grid [expr {$axis eq "x" ? [$track_grid getGridX] : [$track_grid getGridY]}]
  set target [expr {round($value * $dbu)}]
  set best [lindex $grid 0]
  foreach position $grid {
    if {abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return [expr {$best / double($dbu)}]
}
