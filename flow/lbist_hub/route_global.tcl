# SS alone, as in the tree stage; hold follows with FF alone.
set corners ss
set stage_input $::env(HUB_BUILD)/cts.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
source $::env(HUB_ROOT)/flow/lbist_hub/flow_mode.tcl
source $::env(HUB_ROOT)/flow/lbist_hub/clock_report.tcl
set_propagated_clock [all_clocks]
set reports $::env(HUB_BUILD)/reports
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# LAYERS
# The router keeps the clock range for nets that drive other clock buffers,
# which puts the H-tree's trunk, arms and column nets and the top tree's
# upper levels on M6 and M7. Leaf nets, the taps' drops to the slice pins
# among them, take the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# SCAN HOPS
source $::env(HUB_ROOT)/flow/lbist_hub/critical_nets.tcl
source $::env(HUB_ROOT)/flow/lbist_hub/detours.tcl
# Where a chain runs from one register to the next more than 30 um away, a
# buffer beside the driver takes the hop. Unbuffered, 70 such SI pins in
# the corridor read up to 0.370 ns of slew at SS in the second run's
# sign-off, 0.05 ns more than repair_design had estimated at global route,
# and a hop that shares a register's functional net loaded it:
# mesh_s_out[122]'s register drove 21 fF and missed setup by 22 ps. The
# buffers are legalised before the global route.
set scan_hops 0
foreach pin [concat [get_pins -hierarchical */SI] [get_pins -quiet scan_lockup_*/D]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set from [$driver getBBox]
  set to [$iterm getBBox]
  set hop [expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}]
  if {[ord::dbu_to_microns $hop] <= 30} continue
  buffer_pin $iterm BUFx4f_ASAP7_75t_L scan_hop \
    [ord::dbu_to_microns [$from xCenter]] [ord::dbu_to_microns [$from yCenter]]
  incr scan_hops
}
puts "grt: $scan_hops scan hops over 30 um buffered beside their drivers"
detailed_placement

# GLOBAL ROUTE
# Layers are assigned by resistance, here and in every later global route,
# so long nets of critical paths take M6 and M7. On hub-route-29's database
# this took setup at the estimate from -91.1 to -9.0 ps at SS, where the long
# spine nets of the worst paths had run on M2 to M4.
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose -resistance_aware
estimate_parasitics -global_routing
report_clock_tree_summary $reports/htree_grt_ss.txt grt
report_port_registers $reports/ports_grt_ss.txt ss
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED PARASITICS
# Slew keeps a third in hand. At a fifth, four corridor nets that run 150 um
# north from a BUFx3 to a BUFx16f at the edge read 0.323 to 0.348 ns at
# sign-off in the third run, against 0.32, about 1.36 times the estimate here.
repair_design -slew_margin 35 -cap_margin 20
unset_dont_use *_ASAP7_75t_SL
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
# The margin covers what setup lost from global route to the extracted final
# database in the first full run (31 ps).
repair_timing -setup -setup_margin 30 -repair_tns 100
set_dont_use *_ASAP7_75t_SL
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
set ss [sta::find_scene ss]
puts [format "grt: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [expr {[sta::worst_slack_scene $ss max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/grt_setup.txt
source $::env(HUB_ROOT)/flow/lbist_hub/critical_nets.tcl
write_critical_nets $reports/grt_setup_critical_nets.txt 50

report_port_registers $reports/ports_grt_repair_ss.txt ss

set detours [clock_detours grt]

write_db $::env(HUB_BUILD)/grt_setup.odb
if {[llength $detours]} {
  error "clock nets detoured in global route: [lrange $detours 0 4]"
}
