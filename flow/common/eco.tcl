# A net's pins with their places, to find the nets that an ECO touched.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Destroys the wires of every net that is new or whose pins changed or moved.
proc destroy_changed_wires {before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [lsort $pins]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

proc report_eco_slack {label} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF" $label \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}] \
    [expr {[sta::worst_slack_scene $ff min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]]
}

# Destroys the wires of the signal nets that the router's report names, so
# that the next detailed route starts them afresh.
proc destroy_marked_wires {report} {
  set block [ord::get_db_block]
  set channel [open $report r]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  set count 0
  foreach token $names {
    set name [string range $token 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "router report names net $name, which the database lacks"
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc lock_unchanged {masters} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_all {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The router can stop on a pin with no access point (DRT-1231) on a net that
# the ECO did not touch. That net's wires are destroyed and the route is run
# again, as often as it names a new pin. The pin is read from the stage's
# log, since the error itself carries only its code.
proc route_with_retries {report log} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter 10 -verbose 1} message]} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
    if {![llength $pins]} {
      error $message
    }
    set pin [lindex $pins end]
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: router stopped on $pin; its instance's nets are routed again"
  }
  error "detailed route still stops after $attempt attempts"
}
