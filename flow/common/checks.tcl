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
