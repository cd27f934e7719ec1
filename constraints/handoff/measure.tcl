# Reads a level's final database at one corner with the project's SDC and
# writes the reference registers that its port budgets count from, with
# their clock arrivals.
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set from $::env(HANDOFF_FROM)/$level

# LIBRARIES AND DATABASE
if {$level eq "lbist_hub"} {
  set corners [list $corner]
  set stage_input $from/final.odb
  set stage_sdc ""
  source flow/lbist_hub/load.tcl
} else {
  source flow/common/libraries.tcl
  set macro_views $::env(HANDOFF_MACRO_VIEWS)
  read_db $from/final.odb
  read_libraries [list $corner]
}

# CONSTRAINTS
# The SPEF goes first, so that the reference registers are picked on the
# routed wires, as sign-off picks them.
read_spef $from/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

# The SS session's picks are kept at every corner, so that one SDC serves
# all three.
set kept {}
if {[info exists ::env(HANDOFF_KEEP)]} {
  set channel [open $::env(HANDOFF_KEEP) r]
  foreach line [split [string trim [read $channel]] \n] {
    if {[lindex $line 0] eq "clock"} {
      dict set kept [lindex $line 1] [lindex $line 2]
    }
  }
  close $channel
}

proc arrivals {pin} {
  return [list [format %.1f [get_property $pin arrival_min_rise]] [format %.1f [get_property $pin arrival_max_rise]]]
}

# REFERENCE ARRIVALS
# One line a clock: name, reference pin, early and late arrival there, the
# pick of at_mean_arrival at this corner with its arrivals, and the arrivals at
# the clock's source pin.
set file [open $::env(HANDOFF_LATENCY) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {![llength $chosen]} {
    error "$name has no reference register"
  }
  set own $::clock_arrival::chosen([lindex $chosen 0])
  set reference [expr {[dict exists $kept $name] ? [get_pins [dict get $kept $name]] : $own}]
  set source [lindex [get_property $clock sources] 0]
  set root [expr {[get_property $clock is_generated] ? [arrivals $source] : {0.0 0.0}}]
  puts $file [list clock $name [get_full_name $reference] {*}[arrivals $reference] \
    [get_full_name $own] {*}[arrivals $own] [get_full_name $source] {*}$root]
  puts "$name: reference [get_full_name $reference] [arrivals $reference], own pick [get_full_name $own] [arrivals $own]"
}

# DIVIDER PINS
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[string match *clkdiv* [get_full_name $cell]]} {
    puts $file [list divider [get_full_name $cell]]
  }
}
close $file

# Worst slacks under the project's SDC, for comparison with the hand-off SDC
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
