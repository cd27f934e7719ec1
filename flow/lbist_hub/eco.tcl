# HUB ECO ON THE ROUTED DATABASE
# The last misses of a routed hub are mended here, with the routed wires
# extracted, and only the nets that change are routed again. The session
# loads SS alone; the hold misses come from eco_hold.tcl, timed at FF alone.
set corners ss
set stage_input $::env(HUB_BUILD)/route.odb
# eco_route.tcl writes eco.odb only from a clean route.
file delete $::env(HUB_BUILD)/eco.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
source $::env(HUB_ROOT)/flow/lbist_hub/flow_mode.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7
source $::env(HUB_ROOT)/flow/lbist_hub/critical_nets.tcl
source $::env(HUB_ROOT)/flow/common/eco.tcl
set block [ord::get_db_block]

# ROUTED PARASITICS
# Extracted in a session of its own (extract_route.tcl): an extraction here
# would drop the router's patches from the database that this stage writes.
read_spef $::env(HUB_BUILD)/route.spef

# SETUP
# An endpoint under 5 ps of setup slack at SS here gets the logic cells of
# its worst path swapped from LVT to SLVT, cell by cell from the slowest,
# and is timed again. The SLVT cells have the LVT cells' outline and pins
# (the libraries' abstracts differ only in the threshold implant), so the
# routed wires stay and no net is routed again. Flip-flops, latches, clock
# gates, the clock tree's fixed cells and the cells that eco_hold.tcl found
# on hold paths under 20 ps at FF keep their threshold. The fourth run's
# hub missed sign-off by 4.4 ps at wf_w_out_data[1], which this stage read
# as -8.7 ps at its final stage and which no stage repaired.
set hold_cells {}
set channel [open $::env(HUB_BUILD)/reports/eco_hold_critical_cells.txt r]
foreach name [split [string trim [read $channel]] \n] {
  dict set hold_cells $name 1
}
close $channel
proc setup_worst_ps {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
}
puts [format "eco: setup WNS %.1f ps at SS before the threshold swaps" [setup_worst_ps]]
# The paths are read whole before a round's swaps, since a swap frees the
# timing graph's objects that the path list holds (an STA assertion in a
# first trial that swapped while it read).
set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set swaps {}
  # The paths' pins first: a property query frees the path list (an STA
  # assertion in a second trial that queried arrivals while it read).
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
    lappend paths [list [get_full_name [$path_end pin]] [[$path_end path] pins]]
  }
  foreach path $paths {
    lassign $path endpoint pins
    set stages {}
    set previous {}
    foreach pin $pins {
      set name [get_full_name $pin]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {![llength [get_ports -quiet $name]]} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && $previous ne ""} {
          lappend stages [list [$iterm getInst] [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      set inst [lindex $stage 0]
      if {[$inst isDoNotTouch]} continue
      if {[dict exists $hold_cells [$inst getName]]} continue
      if {[dict exists $swaps [$inst getName]]} break
      set master [[$inst getMaster] getName]
      if {![regexp {^(\w+)_ASAP7_75t_L$} $master -> base]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      dict set swaps [$inst getName] [list $inst $faster $endpoint]
      break
    }
  }
  if {![dict size $swaps]} break
  dict for {name swap} $swaps {
    lassign $swap inst faster endpoint
    puts "eco: $name [[$inst getMaster] getName] to [$faster getName] on the path to $endpoint"
    $inst swapMaster $faster
    incr swapped
  }
}
puts [format "eco: %d cells to SLVT on paths under 5 ps of setup at SS; setup WNS %.1f ps after" $swapped [setup_worst_ps]]

set before [net_signatures]
set masters [instance_masters]
global_route -start_incremental -resistance_aware

# SLEW
# A load pin over 0.30 ns at SS, 6% inside the 0.32 ns limit, first gets a
# stronger driver, one size at a time while the routed wire stays. A buffer
# halfway along the net is the last resort: the third run's trial put one
# behind a BUFx3 on a 150 um net and only moved the slow edge to the buffer's
# input (0.485 ns).
# The slices' pins are judged by their own views' limits and are left out.
set_max_transition 300 [current_design]
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
proc slew_violators {} {
  set report $::env(HUB_BUILD)/reports/eco_slew.txt
  report_check_types -max_slew -violators > $report
  set names {}
  set channel [open $report r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      dict set names $name 1
    }
  }
  close $channel
  return [dict keys $names]
}
set resized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "lbist_slice"} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
    set index [lsearch $buffer_sizes $size]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} continue
    set larger [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
    if {$larger eq "NULL"} continue
    $inst swapMaster $larger
    puts "eco: $name driven by [$inst getName], $master to [$larger getName]"
    incr changed
    incr resized
  }
  if {!$changed} break
}
puts "eco: $resized driver sizes up for slew over 0.30 ns at SS"
set slew_buffers 0
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "lbist_slice"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set from [$driver getBBox]
  set to [$iterm getBBox]
  buffer_pin $iterm BUFx8_ASAP7_75t_L eco_slew \
    [ord::dbu_to_microns [expr {([$from xCenter] + [$to xCenter]) / 2}]] \
    [ord::dbu_to_microns [expr {([$from yCenter] + [$to yCenter]) / 2}]]
  incr slew_buffers
}
puts "eco: $slew_buffers buffers halfway along nets still over 0.30 ns at SS"

# HOLD
# A register pin that eco_hold.tcl found under 6 ps at FF gets an RVT buffer
# at the pin, but only where its setup slack at SS covers the buffer's own
# delay (about 30 ps with the pin's load) and 20 ps more.
set hold_pins {}
set channel [open $::env(HUB_BUILD)/reports/eco_hold_candidates.txt r]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "hold candidate $name is not in the database"
  }
  if {[get_property $pin slack_max] < 50} continue
  lappend hold_pins $name [sta::sta_to_db_pin $pin]
}
close $channel
# The pins are read whole before any edit, which would free them.
set hold_buffers 0
foreach {name iterm} $hold_pins {
  set box [$iterm getBBox]
  buffer_pin $iterm BUFx2_ASAP7_75t_R eco_hold \
    [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
  puts "eco: hold buffer at $name"
  incr hold_buffers
}
puts "eco: $hold_buffers hold buffers at register pins under 6 ps at FF"

# PLACEMENT
# Only the new cells move: the rest are locked around the legalisation.
lock_unchanged $masters
detailed_placement
unlock_all
check_placement -verbose

# ROUTING
# The changed nets lose their wires and get new guides here; the detailed
# route runs in sessions of its own (eco_route.tcl).
set touched [destroy_changed_wires $before]
global_route -end_incremental -resistance_aware -congestion_report_file $::env(HUB_BUILD)/reports/eco_congestion.rpt
puts "eco: $touched nets routed again"

# The nets routed again are guided on M2 to M5: their guides on M6 and M7
# move to M4 and M5, which run the same ways. The H-tree's nets run 0.096 um
# wide on M6 and M7 (htree.tcl), where the technology LEF's spacing table
# wants 0.072 um beside a wire wider than 0.032 um, but the router and its
# checker let another net's new wire come within 0.064 um of such an
# existing wire (record hub-route-check-1: an ECO net's M6 jog beside
# htree_trunk_1_net, which sign-off's routing check found). The router can
# still leave a guide for a short jog. The clock nets keep their guides.
set tech [[ord::get_db] getTech]
set lower {M6 M4 M7 M5}
set moved_nets 0
set moved_guides 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] eq "CLOCK"} continue
  set moved 0
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via [$guide getViaLayer]
    set via_name [expr {$via eq "NULL" ? "" : [$via getName]}]
    if {![dict exists $lower $layer] && ![dict exists $lower $via_name]} continue
    set new_layer [$guide getLayer]
    if {[dict exists $lower $layer]} {
      set new_layer [$tech findLayer [dict get $lower $layer]]
    }
    if {[dict exists $lower $via_name]} {
      set via [$tech findLayer [dict get $lower $via_name]]
    }
    set box [$guide getBox]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $new_layer $via $box $congested
    incr moved_guides
    set moved 1
  }
  incr moved_nets $moved
}
puts "eco: $moved_guides guides of $moved_nets nets moved from M6 and M7 to M4 and M5"
write_db $::env(HUB_BUILD)/eco_edit.odb

# DETAILED ROUTE
# On a routed database the router can stop with DRT-1231 (a pin without
# access point) on a net that the ECO did not touch: the fourth run's did,
# at u_summary/records[31][6]/SE. A second detailed_route in the same
# session then routed that net, but ended with 16 spacing violations
# between supply straps and clock trunk nets that the ECO had not touched
# either. So each attempt is a session of its own, from the edited
# database, with the wires of every net named so far by DRT-1231 destroyed
# (at most three attempts). The stage fails on a route that ends with any
# violation.
# With threshold swaps alone no net changes, and the routed wires stand.
if {!$touched} {
  write_db $::env(HUB_BUILD)/eco.odb
  puts "eco: no net changed, detailed route not needed"
  exit
}
set access_nets $::env(HUB_BUILD)/reports/eco_access_nets.txt
file delete $access_nets
close [open $access_nets w]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set log $::env(HUB_BUILD)/eco_route_$attempt.log
  set status [catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
    $::env(HUB_ROOT)/flow/lbist_hub/eco_route.tcl > $log 2>@1} message options]
  foreach line [split [exec cat $log] \n] {
    if {[string match eco:* $line]} { puts $line }
  }
  if {!$status} break
  set code [lindex [dict get $options -errorcode] end]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 3} {
    error "eco: detailed route attempt $attempt failed (see [file tail $log])"
  }
  if {$attempt == 3} {
    error "eco: detailed route stopped on pins without access point three times"
  }
}
