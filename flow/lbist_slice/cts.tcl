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
