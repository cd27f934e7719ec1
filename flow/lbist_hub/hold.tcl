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

# ROUTES
# The rounds below time hold with placement parasitics, and a routed stage
# routes the whole hub from scratch once, at its end, for the detailed
# router's guides and the final figures. The global route of hub-place-31
# took 26 minutes, so a route after each round of buffers, as before, would
# have taken hours. With an incremental route instead, which has no rip-up
# passes, the 259 hold buffers of hub-place-25 left congestion and no routes
# to estimate from (EST-0005), and ending it once more stopped on a heap
# underflow (GRT-0183).
proc update_parasitics {{route 0}} {
  detailed_placement
  if {$route} {
    global_route -resistance_aware -congestion_report_file $::env(HUB_BUILD)/reports/$::env(HUB_HOLD_OUTPUT)_congestion.rpt
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

estimate_parasitics -placement
set ff [sta::find_scene ff]
puts [format "hold: before, WNS %.1f ps, TNS %.1f ps at FF" \
  [expr {[sta::worst_slack_scene $ff min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]]

# HOLD REPAIR
source $::env(HUB_ROOT)/flow/lbist_hub/critical_nets.tcl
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
# Input port nets get no hold buffer either, unless the port feeds one
# register pin alone (the scan inputs): a buffer there delays every load
# behind the port's input buffer. In the second run a hold buffer on
# wf_w_in_data[58] cost its setup path into main_data 38 ps, which then
# failed sign-off by 16 ps.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq "clk"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] in {D SI}} continue
  lappend critical_nets $net
}
foreach net $critical_nets {
  $net setDoNotTouch 1
}

# The margin covers what the wavefront input registers lost between global
# route and sign-off: 7 ps in the first full run, 11 ps in the second.
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin

# ENDPOINT BUFFERS
# What the repair leaves below the margin, mostly registers whose data net
# the setup list or an input port keeps, gets buffers at the register's own
# pin, one a round for up to four rounds, which delays that register alone.
# Endpoints of the setup list are left out.
set channel [open $::env(HUB_BUILD)/reports/$::env(HUB_HOLD_INPUT)_critical_nets_endpoints.txt r]
set setup_endpoints {}
foreach name [split [string trim [read $channel]] \n] {
  dict set setup_endpoints $name 1
}
close $channel
set endpoint_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[dict exists $setup_endpoints [get_full_name $pin]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ni {D SI}} continue
    lappend pins $pin $iterm
  }
  if {![llength $pins]} break
  foreach {pin iterm} $pins {
    set box [$iterm getBBox]
    buffer_pin $iterm BUFx2_ASAP7_75t_R hold_end \
      [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
    incr endpoint_buffers
  }
  # The new nets need routes before their parasitics can be estimated.
  update_parasitics
}
puts "hold: $endpoint_buffers buffers at register pins below the $hold_margin ps margin"

# INPUT PORTS
# Each input's first registers take more margin, at their own pins behind
# the port buffer: a budget that counts from the mean register's early
# arrival meets a capture clock read late. In the second full run the hub
# read -0.6 ps at scan_in[6] to main_data[51]/SI and flat timing -8.1 ps,
# and in the fourth hub run a wavefront input register that this stage had
# at 15 ps read -0.4 ps at sign-off. Endpoints on the setup stage's
# critical list get no buffer, as above.
set port_buffers 0
foreach {patterns margin} {{scan_in*} 30 {wf_*_in_data* wf_*_in_first wf_*_in_last wf_*_in_valid wf_*_out_ready} 25} {
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -from [get_ports $patterns] -path_delay min -slack_max $margin \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ni {D SI}} continue
      if {[dict exists $setup_endpoints [get_full_name $pin]]} continue
      lappend pins $iterm
    }
    if {![llength $pins]} break
    foreach iterm $pins {
      set box [$iterm getBBox]
      buffer_pin $iterm BUFx2_ASAP7_75t_R hold_port \
        [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
      incr port_buffers
    }
    update_parasitics
  }
}
puts "hold: $port_buffers buffers at input ports' first registers (30 ps margin for scan, 25 for the wavefront)"
foreach net $critical_nets {
  $net setDoNotTouch 0
}
update_parasitics $routed
check_placement -verbose
puts [format "hold: after, WNS %.1f ps, TNS %.1f ps at FF" \
  [expr {[sta::worst_slack_scene $ff min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $::env(HUB_BUILD)/reports/$::env(HUB_HOLD_OUTPUT)_hold.txt

report_clock_tree_summary $::env(HUB_BUILD)/reports/htree_$::env(HUB_HOLD_OUTPUT)_ff.txt $::env(HUB_HOLD_OUTPUT)

set detours {}
if {$routed} {
  source $::env(HUB_ROOT)/flow/lbist_hub/detours.tcl
  set detours [clock_detours hold]
}
write_db $::env(HUB_BUILD)/$::env(HUB_HOLD_OUTPUT).odb
if {[llength $detours]} {
  error "clock nets detoured in global route: [lrange $detours 0 4]"
}
