# A net's pins with their places and cells, to find the nets that an ECO
# touched. A resized cell keeps its place, but its pins' shapes change.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]/[[[$iterm getInst] getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Destroys the wires of every net that is new or whose pins changed, moved or
# were resized.
proc destroy_changed_wires {before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]/[[[$iterm getInst] getMaster] getName]"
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
