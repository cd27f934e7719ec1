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

# PORT REGISTERS
# The register behind each port is a flop that the port reaches through
# buffers and inverters and through at most a few gates, such as a select
# mux and the gate of a synchronous reset. Each register, and every cell on
# the path, is moved to the mean of its ports' pins, just inside the core,
# for the legalizer to settle.
proc is_port_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_input_flops {net depth gates} {
  set flops {}
  if {$depth > 8} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_port_flop $inst]} {
      lappend flops $inst
      continue
    }
    if {[$master isBlock] || [$master isSequential]} continue
    set repeater [is_repeater $inst]
    if {!$repeater && $gates == 0} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [port_input_flops [$output getNet] [expr {$depth + 1}] [expr {$repeater ? $gates : $gates - 1}]]
        if {[llength $found]} {
          lappend ::port_path_cells $inst
        }
        lappend flops {*}$found
      }
    }
  }
  return $flops
}

proc port_output_flops {net depth gates} {
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_port_flop $inst]} {
      return [list $inst]
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return {}
    }
    set repeater [is_repeater $inst]
    if {!$repeater && $gates == 0} {
      return {}
    }
    set flops {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend flops {*}[port_output_flops [$input getNet] [expr {$depth + 1}] [expr {$repeater ? $gates : $gates - 1}]]
      }
    }
    if {[llength $flops]} {
      lappend ::port_path_cells $inst
    }
    return $flops
  }
  return {}
}

# The deepest cone, up to the given number of gates, that reaches at most six
# registers, so that a reset or an enable that reaches hundreds moves nothing.
proc port_flops {bterm max_gates} {
  for {set gates $max_gates} {$gates >= 0} {incr gates -1} {
    set ::port_path_cells {}
    if {[$bterm getIoType] eq "INPUT"} {
      set flops [lsort -unique [port_input_flops [$bterm getNet] 0 $gates]]
    } else {
      set flops [lsort -unique [port_output_flops [$bterm getNet] 0 $gates]]
    }
    if {[llength $flops] <= 6} {
      return $flops
    }
  }
  set ::port_path_cells {}
  return {}
}

# With move_paths set, the cells between pin and register move too. A
# block_margin above 0 keeps them that far (um) from hardened blocks.
proc place_port_registers {skip_ports max_gates move_paths block_margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset 2000
  set sums [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set skip 0
    foreach pattern $skip_ports {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip || [$bterm getNet] eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set flops [port_flops $bterm $max_gates]
    if {!$move_paths} {
      set ::port_path_cells {}
    }
    foreach inst [lsort -unique [concat $flops $::port_path_cells]] {
      dict lappend sums [$inst getName] [list $x $y]
    }
  }

  # Hardened blocks with their margin around them. A pin beside a block,
  # such as a west-edge pin next to a slice, sends its cells round the
  # block's corner into the open area, and the farther they had to go the
  # deeper in they land, so that they spread rather than pile up at the mouth.
  set margin [expr {round($block_margin * [$block getDbUnitsPerMicron])}]
  set keep_out {}
  foreach inst [$block getInsts] {
    if {$margin > 0 && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  set moved 0
  set distance 0.0
  dict for {name points} $sums {
    set inst [$block findInst $name]
    if {[$inst isFixed]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    set x [expr {round($sum_x / [llength $points]) - [$master getWidth] / 2}]
    set y [expr {round($sum_y / [llength $points]) - [$master getHeight] / 2}]
    set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - [$master getWidth]))}]
    set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - [$master getHeight]))}]
    lassign [out_of_blocks $x $y $keep_out $core] x y
    set old [$inst getLocation]
    set distance [expr {$distance + abs([lindex $old 0] - $x) + abs([lindex $old 1] - $y)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "pins: %d port registers and path cells moved to their pins, %.1f um on average" \
    $moved [expr {$moved ? $distance / $moved / $dbu : 0.0}]]
  return $moved
}

proc out_of_blocks {x y keep_out core} {
  foreach box $keep_out {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves {}
    if {$left > [$core xMin]} {
      lappend moves [list [expr {$x - $left}] $left $y]
    }
    if {$right < [$core xMax]} {
      lappend moves [list [expr {$right - $x}] $right $y]
    }
    if {$bottom > [$core yMin]} {
      lappend moves [list [expr {$y - $bottom}] $x $bottom]
    }
    if {$top < [$core yMax]} {
      lappend moves [list [expr {$top - $y}] $x $top]
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] shift new_x new_y
    # Deeper into the open area by half the distance moved, along the edge
    # that the block's side runs on.
    if {$new_x == $x} {
      set new_x [expr {min(max($x + ($x < ($left + $right) / 2 ? 1 : -1) * $shift / 2, [$core xMin]), [$core xMax])}]
    } else {
      set new_y [expr {min(max($y + ($y < ($bottom + $top) / 2 ? 1 : -1) * $shift / 2, [$core yMin]), [$core yMax])}]
    }
    return [list [expr {round($new_x)}] [expr {round($new_y)}]]
  }
  return [list $x $y]
}

# Registers that drive a pin of a hardened block, such as a slice's reset
# stage, are moved beside that pin in the same way.
proc place_block_pin_registers {pin_name} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set flops [port_output_flops [$iterm getNet] 0 0]
    if {[llength $flops] != 1} continue
    set flop [lindex $flops 0]
    set box [$iterm getBBox]
    $flop setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $flop setPlacementStatus PLACED
    incr moved
  }
  puts "pins: $moved registers moved beside the blocks' $pin_name pins"
  return $moved
}
