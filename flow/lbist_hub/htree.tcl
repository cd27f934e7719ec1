set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set htree_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set latch_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Places a fixed buffer on the legal site nearest to (x, y) in um, stepping
# east past taps and earlier tree buffers.
proc place_tree_buffer {name x y {master ""}} {
  global block htree_buffer
  if {$master eq ""} {
    set master $htree_buffer
  }
  set inst [odb::dbInst_create $block $master $name]
  place_fixed $inst $x $y
  return $inst
}

# Fixes an instance on the legal site nearest to (x, y) in um, stepping east
# past fixed instances. The detailed placer moves the other cells off it.
proc place_fixed {inst x y} {
  global block dbu
  set master [$inst getMaster]
  set width [$master getWidth]
  set target_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set row_y [lindex $origin 1]
    if {$best eq "" || abs($row_y - $target_y) < abs([lindex [[lindex $best 0] getOrigin] 1] - $target_y)} {
      set box [$row getBBox]
      if {$x * $dbu >= [$box xMin] && $x * $dbu + $width <= [$box xMax]} {
        set best [list $row]
      }
    }
  }
  if {$best eq ""} {
    error "no row for $name at $x $y"
  }
  set row [lindex $best 0]
  set site [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set row_y [lindex [$row getOrigin] 1]
  set column [expr {round(($x * $dbu - $width / 2.0 - $row_x) / $site)}]
  while 1 {
    set left [expr {$row_x + $column * $site}]
    set clear 1
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] ne "FIRM" && [$other getPlacementStatus] ne "LOCKED"} continue
      set box [$other getBBox]
      if {[$box yMin] != $row_y} continue
      if {[$box xMin] < $left + $width && [$box xMax] > $left} {
        set clear 0
        break
      }
    }
    if {$clear} break
    incr column
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

# A net never takes its driver's name: OpenSTA would read the SPEF's node
# htree_root:2 as a pin of the instance htree_root and lose the wire.
proc tree_net {name} {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc drive {inst input_net output_net} {
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
}

# FLOORPLAN QUERIES
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [lindex [$clock_port getBPins] 0]
set port_y [um [[$port_box getBBox] yMin]]
set die [$block getDieArea]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y $port_y

set slice_pin {}
set slice_x {}
for {set index 0} {$index < 8} {incr index} {
  set iterm [[$block findInst u_slice$index] findITerm clk]
  set box [$iterm getBBox]
  dict set slice_pin $index [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# Column c holds u_slice<c> above the spine and u_slice<7-c> below it.
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [lindex [dict get $slice_pin $column] 0]
}
set halves [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                 [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
puts [format "htree: root at %.2f %.2f, halves at %.2f and %.2f, columns at %s" \
  $centre_x $centre_y {*}$halves [join [lmap x $columns {format %.2f $x}] " "]]
set arm_west [expr {$centre_x - [lindex $halves 0]}]
set arm_east [expr {[lindex $halves 1] - $centre_x}]
if {abs($arm_west - $arm_east) > 0.2} {
  error [format "level 1 arms differ: %.2f um west, %.2f um east" $arm_west $arm_east]
}

# SINKS OFF THE PORT NET
# Everything that clk reaches now goes either to a slice tap or to the top's
# own tree, which starts at the root.
# The lockup latch at each slice's scan exit is clocked with the slice, so it
# goes on that slice's tap.
set top_sinks {}
set tap_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  if {[regexp {^scan_lockup_out_(\d)$} $name -> index]} {
    dict lappend tap_sinks $index $iterm
  } elseif {![regexp {^u_slice\d$} $name]} {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}

# TRUNK
# A repeater at the west edge and one halfway to the die centre, on M6. The
# trunk runs two M6 strap pitches north of the arms' line: on one line with
# the western arm it took that arm's straight tracks, and the western taps
# arrived 5 ps after the eastern ones at global route and 17 ps after them
# once routed (second run, clock report at the final stage).
set trunk_steps 2
set trunk_y [expr {$centre_y + 8.64}]
set net $clock_net
for {set step 0} {$step < $trunk_steps} {incr step} {
  set x [expr {2.0 + $step * ($centre_x - 2.0) / $trunk_steps}]
  set inst [place_tree_buffer htree_trunk_$step $x $trunk_y]
  set next [tree_net htree_trunk_$step]
  drive $inst $net $next
  set net $next
}
set root [place_tree_buffer htree_root $centre_x $centre_y]
set root_net [tree_net htree_root]
drive $root $net $root_net

# LEVEL 1 AND LEVEL 2
# Each half gets a repeater in the middle of its arm, then the half buffer,
# which drives its two column buffers.
set column_nets {}
foreach side {west east} half [lsort -real $halves] {
  set middle [expr {($centre_x + $half) / 2}]
  set repeater [place_tree_buffer htree_arm_$side $middle $centre_y]
  set arm_net [tree_net htree_arm_$side]
  drive $repeater $root_net $arm_net
  set half_buffer [place_tree_buffer htree_half_$side $half $centre_y]
  set half_net [tree_net htree_half_$side]
  drive $half_buffer $arm_net $half_net
  foreach column [expr {$side eq "west" ? {0 1} : {2 3}}] {
    set inst [place_tree_buffer htree_column_$column [lindex $columns $column] $centre_y]
    set net [tree_net htree_column_$column]
    drive $inst $half_net $net
    dict set column_nets $column $net
  }
}

# TAPS
# One tap a slice, on its column, a row beyond the column buffer, with a
# short M7 drop to the slice's clock pin on its spine edge.
set tap_offset 1.08
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index < 4 ? $index : 7 - $index}]
  set y [expr {$index < 4 ? $centre_y + $tap_offset : $centre_y - $tap_offset}]
  set tap [place_tree_buffer htree_tap_$index [lindex $columns $column] $y]
  set tap_net [tree_net htree_tap_$index]
  drive $tap [dict get $column_nets $column] $tap_net
  [[$block findInst u_slice$index] findITerm clk] connect $tap_net

  # The latch gets a small buffer of its own beside the column buffer: on
  # the tap net its wire would load one tap more than another. The latch
  # itself is fixed beside that buffer, two um from the slice's scan_out
  # pin. Where the placer had left it, at the next flop of its chain, up to
  # 115 um of clock wire made 149 ps of slew at its clock pin at TT (second
  # run's sign-off, clocks); the chain's long hop is now data, which the
  # route stage buffers.
  if {[dict exists $tap_sinks $index]} {
    set latch_y [expr {$index < 4 ? $y + $tap_offset : $y - $tap_offset}]
    set latch_buffer [place_tree_buffer htree_latch_$index [lindex $columns $column] $latch_y $latch_buffer_master]
    set latch_net [tree_net htree_latch_$index]
    drive $latch_buffer [dict get $column_nets $column] $latch_net
    foreach iterm [dict get $tap_sinks $index] {
      $iterm connect $latch_net
      place_fixed [$iterm getInst] [lindex $columns $column] $latch_y
    }
  }
}

# TOP TREE ROOT
set top_root [place_tree_buffer htree_top $centre_x [expr {$centre_y - $tap_offset}]]
set top_net [tree_net htree_top]
drive $top_root $root_net $top_net
foreach iterm $top_sinks {
  $iterm connect $top_net
}
puts "htree: [llength $top_sinks] top sinks moved to htree_top"

# WIDE RULE
# The tree's nets carry three times the M6 and M7 width, which cuts their
# resistance to a third over the 230 um trunk and 120 um arms. The kit's
# rules M6.W.3 and M7.W.3 bar a width that is an even multiple of the
# minimum (the second run's 64 nm broke them 20 times), so the rule takes
# the odd multiple 96 nm, at twice the minimum spacing. The port net clk runs
# about 11 um to the first repeater and keeps the plain rule, so that its wire
# meets the pin at the pin's own width.
set htree_nets [lmap net [$block getNets] {
  if {[string match htree_* [$net getName]] && [$net getName] ne "htree_top_net"} { set net } else continue
}]
create_ndr -name htree -width {M6 0.096 M7 0.096} -spacing {M6 0.064 M7 0.064}
foreach net $htree_nets {
  assign_ndr -ndr htree -net [$net getName]
}
set htree_net_names [lmap net $htree_nets {$net getName}]
puts "htree: [llength $htree_nets] nets: [join $htree_net_names { }]"
