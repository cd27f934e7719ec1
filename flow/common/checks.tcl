# Reads an SDC and stops on any object that matches nothing, which OpenSTA
# reports only as a warning.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set misses [regexp -all -inline -line {^.*STA-\d+.*(not found|matches nothing|no match).*$} $log]
  if {[llength $misses]} {
    error "$sdc: [llength $misses] constraints match nothing"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::redirectStringEnd]]
  if {$log ne ""} {
    puts $log
    error "check_setup found unconstrained or unclocked logic"
  }
  puts "check_setup: clean"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -exact -index 0 \
    [lmap inst [$block getInsts] {list [[$inst getMaster] isBlock] $inst}] 1]
  set failures {}
  foreach entry $macros {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend failures "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set peer [lindex $other 1]
      if {$peer eq $inst || [string compare [$peer getName] $name] <= 0} continue
      set peer_box [$peer getBBox]
      if {[$box xMin] < [$peer_box xMax] && [$peer_box xMin] < [$box xMax] &&
          [$box yMin] < [$peer_box yMax] && [$peer_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$peer getName]"
      }
    }
  }
  if {[llength $failures]} {
    error "macro check: [join $failures {; }]"
  }
  puts "check_macros: [llength $macros] macros legal"
}

proc check_supplies {nets} {
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "check_power_grid: $nets connected"
}

# SLVT share of the standard cells, against the working budget of 10%
proc report_slvt_share {label} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set worst [sta::worst_slack -max]
  puts [format "vt: %s: %d SLVT of %d cells (%.2f%%, budget 10%%), setup WNS %.1f ps" $label $slvt $cells \
    [expr {100.0 * $slvt / max($cells, 1)}] $worst]
  if {$slvt > 0.10 * $cells} {
    puts "vt: WARNING: $label: SLVT share over the 10% working budget"
  }
}

# PATH CLASSES
# The worst setup endpoints of a scene, grouped by the RTL units at their two
# ends: the first level of the instance path, a slice instance, or a port
# group. One line a class, worst first.
proc path_unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    regsub {\[.*$} $name "" name
    regsub {^(link\d|wf_[nsew]|mesh_[ns]|s_axi|tile|link|ring)_.*$} $name {\1} name
    return "port $name"
  }
  set path [split $name /]
  if {[llength $path] > 2 || [string match u_slice* [lindex $path 0]]} {
    return [lindex $path 0]
  }
  return "(top)"
}

proc path_classes {scene endpoints lines} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count $endpoints -endpoint_path_count 1] {
    set key "[path_unit [get_property $path_end startpoint]] -> [path_unit [get_property $path_end endpoint]]"
    set slack [get_property $path_end slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
  set rows {}
  dict for {key row} $groups {
    lassign $row count slack start end
    lappend rows [list $slack [format "%8.1f %6d  %-34s %s -> %s" $slack $count $key $start $end]]
  }
  set text {}
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$lines - 1}]] {
    lappend text [lindex $row 1]
  }
  return [join $text \n]
}
