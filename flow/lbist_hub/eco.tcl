# HUB ECO ON THE ROUTED DATABASE
# The last misses of a routed hub are mended here, with the routed wires
# extracted, and only the nets that change are routed again. The session
# loads SS alone; the hold misses come from eco_hold.tcl, timed at FF alone.
set corners ss
set stage_input $::env(HUB_BUILD)/route.odb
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

set before [net_signatures]
set masters [instance_masters]
global_route -start_incremental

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

# DETAILED ROUTE
# On a routed database the router can stop with DRT-1231 (a pin without
# access point) on a net that the ECO did not touch. That net loses its wire
# too, and the route runs again, at most three times.
proc route_eco {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error "eco: detailed route stopped: $message"
    }
    set nets {}
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set instance [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $instance]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance $instance for $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $pin"
      }
      set net [$iterm getNet]
      dict set nets [$net getName] $net
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: detailed route $attempt stopped on [expr {[llength $pins] / 2}] pins without access point: [join [dict keys $nets] {, }] lose their wires"
  }
  error "eco: detailed route stopped three times"
}

# ROUTING
# The changed nets lose their wires and are routed again from new guides.
set touched [destroy_changed_wires $before]
global_route -end_incremental -congestion_report_file $::env(HUB_BUILD)/reports/eco_congestion.rpt
puts "eco: $touched nets routed again"
route_eco -output_drc $::env(HUB_BUILD)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(HUB_BUILD)/eco.odb
