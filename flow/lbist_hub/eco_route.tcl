# HUB ECO: ONE DETAILED ROUTE ATTEMPT
# Run by eco.tcl, each attempt in a session of its own, from the edited
# database (eco_edit.odb). The nets that an earlier attempt's DRT-1231 named
# (reports/eco_access_nets.txt) lose their wires first and get new guides.
# Exits with status 3 when the router stops on a pin without access point,
# having added that pin's net to the list; fails on a route that ends with
# any violation; writes eco.odb only from a clean route.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(HUB_SLICE_LEF)
read_db $::env(HUB_BUILD)/eco_edit.odb
set block [ord::get_db_block]
set reports $::env(HUB_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M6-M7

set channel [open $reports/eco_access_nets.txt r]
set access_nets [split [string trim [read $channel]] \n]
close $channel
if {[llength $access_nets]} {
  global_route -start_incremental -resistance_aware
  foreach name $access_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -resistance_aware
  puts "eco: [llength $access_nets] nets named by DRT-1231 lose their wires: [join $access_nets {, }]"
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]

if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error "eco: detailed route stopped: $message"
  }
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
    set name [[$iterm getNet] getName]
    if {$name in $access_nets} {
      error "eco: $pin has no access point with its net's wire destroyed"
    }
    lappend access_nets $name
    puts "eco: detailed route stopped with DRT-1231 at $pin (net $name)"
  }
  set channel [open $reports/eco_access_nets.txt w]
  puts $channel [join [lsort -unique $access_nets] \n]
  close $channel
  exit 3
}

# The router's own count after its last iteration.
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {![llength $counts]} {
  error "eco: no violation count in the detailed route's log"
}
set violations [lindex $counts end]
puts "eco: detailed route ended with $violations violations"
if {$violations > 0} {
  write_db $::env(HUB_BUILD)/eco_violations.odb
  error "eco: $violations routing violations left (reports/eco_drc.rpt, eco_violations.odb)"
}
write_db $::env(HUB_BUILD)/eco.odb
