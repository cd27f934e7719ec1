source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice
set reports $build/reports
file mkdir $reports

read_db $build/place.odb
read_libraries {ss ff}
set_repair_defaults
read_constraints constraints/lbist_slice.func.sdc
source flow/lbist_slice/flow_mode.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

# MACRO CLOCK PINS
# The tree builder would give the register files and the log RAM a macro tree
# of their own, balanced apart from the flops. Their clock pins are taken off
# the clock net for the build and hung on the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each macro clock pin is fed by a buffer of its own from the net above the
# nearest register leaf, so that its 25 fF leave the leaf alone and it is
# clocked with the flops.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin -location [lmap value [$best getLocation] {expr {$value / $dbu}}] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  puts [format "cts: %s/%s from %s, leaf %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$parent getName] [expr {$best_distance / $dbu}]]
  incr index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# LEAF BUFFERS BESIDE THEIR REGISTERS
# Where the registers' rows are full, the legaliser can put a leaf buffer on
# the far side of a macro. In the third pass clkbuf_leaf_237 ended 11 um west
# of its eight u_regs registers, across bank 1's register file, and its net
# went round the macro's top on M2 and M3 (clock slew 64.9 ps at TT against
# 60 at sign-off). A leaf buffer more than 8 um from its registers' mean
# goes back there, fixed for one more legalisation, so that the logic in its
# way moves instead; a spot on a macro or off the rows is left alone.
proc leaf_buffers_home {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set moved {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
      }
    }
    if {$driver eq "" || $sinks == 0} continue
    set mean_x [expr {$sum_x / $sinks}]
    set mean_y [expr {$sum_y / $sinks}]
    set box [$driver getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($center_x - $mean_x) + abs($center_y - $mean_y)}]
    if {$distance <= $limit} continue
    # The row under the mean, and the site nearest to it.
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set target ""
    foreach row $rows {
      set row_box [$row getBBox]
      if {$mean_y < [$row_box yMin] || $mean_y >= [$row_box yMax]} continue
      set x [expr {$mean_x - $width / 2}]
      set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site_width) * $site_width}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
      set target [list $x [$row_box yMin] [$row getOrient]]
      break
    }
    if {$target eq ""} continue
    lassign $target x y orient
    set on_macro 0
    foreach macro $macros {
      if {$x < [$macro xMax] && $x + $width > [$macro xMin] && $y < [$macro yMax] && $y + $height > [$macro yMin]} {
        set on_macro 1
      }
    }
    if {$on_macro} continue
    $driver setOrient $orient
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    lappend moved $driver
    puts [format "cts: %s back beside its %d registers, %.1f um" [$driver getName] $sinks [expr {double($distance) / $dbu}]]
  }
  return $moved
}
set moved [leaf_buffers_home $block 8]
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
puts "cts: [llength $moved] leaf buffers put back beside their registers"

# PROPAGATED CONSTRAINTS
# The port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_constraints constraints/lbist_slice.func.sdc
source flow/lbist_slice/flow_mode.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SETUP REPAIR
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100
set_dont_use {*_ASAP7_75t_SL}

# HOLD REPAIR
unset_dont_use {BUF*_ASAP7_75t_R}
set_dont_use {BUF*_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
unset_dont_use {BUF*_ASAP7_75t_L}
set_dont_use {BUF*_ASAP7_75t_R}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
estimate_parasitics -placement
write_db $build/cts.odb

# REPORTS
set stage cts
source flow/lbist_slice/report_stage.tcl
