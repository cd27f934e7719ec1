source flow/common/libraries.tcl

set design $::env(CHECK_DESIGN)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/lbist_slice/settings.tcl"}]
source $settings

# TARGETS
# Utilization and layers are the specification's, the tolerance ours: the
# clock tree and the repairs after placement add two to three points.
set target_utilization 0.52
set utilization_tolerance 0.03
set top_layer M5
set target_chains 4
set chain_spread 0.2
set expected_sides {
  link_tx north link_rx north link_group north
  ring_in west ring_out east
  clk south rst_n south scan_en south test_mode south scan_in south scan_out south
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}

# SETTINGS
if {abs($utilization - $target_utilization) > 1e-6} {
  fail "settings: utilization $utilization, target $target_utilization"
}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers grid_top_layer $grid_top_layer] {
  set highest [lindex [split $value -] end]
  if {[string range $highest 1 end] > [string range $top_layer 1 end]} {
    fail "settings: $name reaches $highest, above $top_layer"
  }
}
if {$grid_top_layer ne $top_layer} {
  fail "settings: grid ends on $grid_top_layer, not $top_layer"
}
if {$scan_chains != $target_chains} {
  fail "settings: $scan_chains scan chains, target $target_chains"
}
if {$macro_halo <= 0} {
  fail "settings: no macro halo"
}
if {$bank_orient ne {MY R0}} {
  fail "settings: bank orientations $bank_orient, the plan has MY and R0"
}
foreach {name value} [list pin_layer_vertical $pin_layer_vertical pin_layer_horizontal $pin_layer_horizontal] {
  if {$value ni {M4 M5}} {
    fail "settings: $name is $value, pins belong on M4 or M5"
  }
}

# DESIGN
if {[file extension $design] eq ".def"} {
  read_lefs
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 0.27

# Utilization: cells, taps and macros over the core.
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set measured [expr {$core_area > 0 ? $used / $core_area : 0}]
if {abs($measured - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%%, target %.0f%% within %.0f points" [expr {100 * $measured}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
  pass [format "utilization %.1f%%" [expr {100 * $measured}]]
}

# Macros: count, orientation, on the spine edge, banks facing each other.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst $macros {expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}}]]
set logs [lmap inst $macros {expr {[[$inst getMaster] getName] eq $log_master ? $inst : [continue]}}]
if {[llength $banks] != 2 || [llength $logs] != 1} {
  fail "macros: [llength $banks] banks and [llength $logs] log RAMs, expected 2 and 1"
} else {
  foreach inst [concat $banks $logs] orient [concat $bank_orient $log_orient] {
    if {[$inst getOrient] ne $orient} {
      fail "macros: [$inst getName] is [$inst getOrient], expected $orient"
    }
    if {[[$inst getBBox] yMin] - [$core yMin] > $row_height * $dbu} {
      fail "macros: [$inst getName] does not stand on the spine edge"
    }
  }
  lassign $banks bank0 bank1
  if {[[$bank0 getBBox] xMax] >= [[$bank1 getBBox] xMin]} {
    fail "macros: bank 0 is not west of bank 1"
  }
  set log [lindex $logs 0]
  if {[[$log getBBox] xMin] < [[$bank1 getBBox] xMax] || [[$log getBBox] xMin] - [[$bank1 getBBox] xMax] > 2 * $macro_halo * $dbu} {
    fail "macros: the log RAM is not beside bank 1 on its east side"
  }
  pass "macros: [llength $macros] placed"
}

# Keep-outs: no row and no cell within the halo of a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $keepout x0 y0 x1 y1
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      fail "keep-out: row [$row getName] within the halo of [$macro getName]"
      break
    }
  }
  set intruders 0
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set cbox [$inst getBBox]
    if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "keep-out: $intruders cells within the halo of [$macro getName]"
  }
}
if {[llength $macros]} {
  pass "keep-outs checked around [llength $macros] macros"
}

# Pins: every port on its edge, on M4 or M5, link bit 0 at the west end, the
# clock at the centre of the spine edge.
set slack [expr {round(0.5 * $dbu)}]
set positions {}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [regsub {\[\d+\]$} $name {}]
  if {![dict exists $expected_sides $port]} {
    fail "pins: $name is not a port of the slice"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pins: $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M4 M5}} {
    fail "pins: $name on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set positions $name [list $x $y]
  switch [dict get $expected_sides $port] {
    north { set ok [expr {[$die yMax] - $y < $slack}] }
    south { set ok [expr {$y - [$die yMin] < $slack}] }
    west  { set ok [expr {$x - [$die xMin] < $slack}] }
    east  { set ok [expr {[$die xMax] - $x < $slack}] }
  }
  if {!$ok} {
    fail "pins: $name is not on the [dict get $expected_sides $port] edge"
    incr misplaced
  }
}
foreach bus {link_tx link_rx} {
  if {[dict exists $positions "$bus\[0\]"] && [dict exists $positions "$bus\[127\]"] &&
      [lindex [dict get $positions "$bus\[0\]"] 0] >= [lindex [dict get $positions "$bus\[127\]"] 0]} {
    fail "pins: $bus bit 0 is not at the west end"
  }
}
if {[dict exists $positions clk]} {
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs([lindex [dict get $positions clk] 0] - $centre) > $dbu} {
    fail "pins: clk is not at the centre of the spine edge"
  }
}
if {!$misplaced} {
  pass "pins: [dict size $positions] ports on their edges"
}

# Layers: no signal wire and no supply shape above M5, supply pins on M5.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          fail "grid: [$net getName] has a shape on [$layer getName]"
          break
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $top_layer} {
            fail "grid: [$net getName] pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          fail "routing: [$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
}
pass "layers checked up to $top_layer"

# Scan: every flop is a scan flop on exactly one chain, chains balanced.
proc next_scan_flops {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    if {[lsearch -exact [lmap bterm [$current getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return 0
}

set flops 0
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
}
if {$plain} {
  fail "scan: $plain flops or latches are not scan flops"
}
if {$flops == 0} {
  fail "scan: no scan flops"
} else {
  set stitched 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan: chain $chain has no scan_in"
      continue
    }
    set net [$port getNet]
    set length 0
    set seen {}
    while 1 {
      set next [next_scan_flops $net]
      if {[llength $next] != 1} break
      set inst [lindex $next 0]
      if {[dict exists $seen $inst]} {
        fail "scan: chain $chain loops"
        break
      }
      dict set seen $inst 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $next] > 1} {
      fail "scan: chain $chain forks after $length flops"
    } elseif {![reaches_port $net "scan_out\[$chain\]"]} {
      fail "scan: chain $chain ends after $length flops without reaching scan_out\[$chain\]"
    } else {
      pass "scan: chain $chain has $length flops"
    }
    incr stitched $length
    set share [expr {double($flops) / $target_chains}]
    if {abs($length - $share) > $chain_spread * $share} {
      fail "scan: chain $chain has $length flops, more than [expr {round(100 * $chain_spread)}]% off $share"
    }
  }
  if {$stitched != $flops} {
    fail "scan: $stitched of $flops scan flops are on a chain"
  }
}

# VERDICT
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: passed"
