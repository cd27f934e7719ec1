# With SS and FF loaded together, the divided clock axi_clk takes its SS
# latency at FF as well, which showed 200 ps hold misses toward the AXI
# registers that do not exist. Each stage therefore repairs setup in a
# session with SS alone and hold in this one with FF alone, as sign-off
# times each corner on its own.
set corners ff
set stage_input $::env(HUB_BUILD)/$::env(HUB_HOLD_INPUT).odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
source $::env(HUB_ROOT)/flow/lbist_hub/flow_mode.tcl
source $::env(HUB_ROOT)/flow/lbist_hub/clock_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set routed [expr {$::env(HUB_HOLD_PARASITICS) eq "global_routing"}]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use {*_ASAP7_75t_R}
unset_dont_use {BUF*_ASAP7_75t_R}

if {$routed} {
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ff [sta::find_scene ff]
puts [format "hold: before, WNS %.1f ps, TNS %.1f ps at FF" \
  [expr {[sta::worst_slack_scene $ff min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]]

# HOLD REPAIR
# Nets that the setup stage found critical at SS get no hold buffer. A
# buffer on tile_cmd_ready's input net cost every March path 60 ps.
set channel [open $::env(HUB_BUILD)/reports/$::env(HUB_HOLD_INPUT)_critical_nets.txt r]
set critical_nets {}
foreach name [split [string trim [read $channel]] \n] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "critical net $name is not in the database"
  }
  lappend critical_nets $net
}
close $channel
foreach net $critical_nets {
  $net setDoNotTouch 1
}

# The margin covers the 7 ps that the wavefront input registers lost between
# global route and sign-off in the first full run.
repair_timing -hold -hold_margin 10
foreach net $critical_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
if {$routed} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(HUB_BUILD)/reports/$::env(HUB_HOLD_OUTPUT)_congestion.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts [format "hold: after, WNS %.1f ps, TNS %.1f ps at FF" \
  [expr {[sta::worst_slack_scene $ff min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $::env(HUB_BUILD)/reports/$::env(HUB_HOLD_OUTPUT)_hold.txt

report_clock_tree_summary $::env(HUB_BUILD)/reports/htree_$::env(HUB_HOLD_OUTPUT)_ff.txt $::env(HUB_HOLD_OUTPUT)

write_db $::env(HUB_BUILD)/$::env(HUB_HOLD_OUTPUT).odb
