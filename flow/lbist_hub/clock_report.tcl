# Clock arrivals in ps, with propagated clocks, in a session with one corner
# loaded: SS is read late and FF early.
proc arrival {pin corner} {
  set property [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [expr {[get_property $pin $property] * 1.0}]
}

proc top_register_clock_pins {{clock ""}} {
  set pins {}
  set registers [expr {$clock eq "" ? [all_registers -clock_pins] : [all_registers -clock $clock -clock_pins]}]
  foreach pin $registers {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "lbist_slice"} continue
    if {[string match scan_lockup_out_* [get_full_name $cell]]} continue
    lappend pins $pin
  }
  return $pins
}

# The scan exit latches are clocked from the slices' columns, not the top's
# tree, and are reported apart.
proc lockup_exit_pins {} {
  return [get_pins scan_lockup_out_*/CLK]
}

proc mean_top_arrival {corner {clock ""}} {
  set sum 0.0
  set pins [top_register_clock_pins $clock]
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc tap_arrivals {corner} {
  set arrivals {}
  for {set index 0} {$index < 8} {incr index} {
    lappend arrivals [arrival [get_pins u_slice$index/clk] $corner]
  }
  return $arrivals
}

proc mean_tap_arrival {corner} {
  set arrivals [tap_arrivals $corner]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The slice's abstract step writes its mean register arrival from its clk pin.
proc slice_insertion {corner} {
  set file [file join [file dirname $::env(HUB_SLICE_LEF)] insertion_$corner.txt]
  set channel [open $file r]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

# Insertion from clk to each tap and to the slice's registers behind it,
# the spread of the taps, and the top's own registers.
proc report_clock_tree_summary {file stage} {
  global corners
  set channel [open $file w]
  foreach corner $corners {
    set taps [tap_arrivals $corner]
    set inside [slice_insertion $corner]
    puts $channel "$stage, $corner corner, ps from the clk pin"
    puts $channel [format "%-10s %10s %12s" slice tap registers]
    for {set index 0} {$index < 8} {incr index} {
      set tap [lindex $taps $index]
      puts $channel [format "%-10s %10.1f %12.1f" u_slice$index $tap [expr {$tap + $inside}]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    set top_arrivals [lmap pin [top_register_clock_pins] {arrival $pin $corner}]
    puts $channel [format "tap spread %.1f ps; slice insertion %.1f ps (mean, from the slice's abstract)" $spread $inside]
    puts $channel [format "top registers: %d, %.1f to %.1f ps, mean %.1f ps" [llength $top_arrivals] \
      [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] [mean_top_arrival $corner]]
    set latch_arrivals [lmap pin [lockup_exit_pins] {arrival $pin $corner}]
    puts $channel [format "scan exit latches on the columns: %d, %.1f to %.1f ps" [llength $latch_arrivals] \
      [tcl::mathfunc::min {*}$latch_arrivals] [tcl::mathfunc::max {*}$latch_arrivals]]
    puts $channel ""
  }
  close $channel
  puts [exec cat $file]
}

# PORT REGISTERS
# The first register level behind each interface's ports, whose budgets count
# from the top registers' mean arrival.
set port_interfaces {
  axi    {s_axi_*}
  wf_n   {wf_n_*}
  wf_s   {wf_s_*}
  wf_e   {wf_e_*}
  wf_w   {wf_w_*}
  tile   {tile_*}
  mesh   {mesh_*}
  status {irq axi_clk_phase}
}

proc port_register_clock_pins {patterns} {
  set cells {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set paths {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend paths [get_property $path endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend paths [get_property $path startpoint]
    }
  }
  set registers {}
  foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] ne "lbist_slice"} {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach pin $paths {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set cells $cell 1
    }
  }
  set pins {}
  foreach cell [dict keys $cells] {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_port_registers {file corner} {
  global port_interfaces
  set channel [open $file w]
  set mean [mean_top_arrival $corner]
  puts $channel [format "port registers, %s corner, ps from the clk pin; top registers' mean %.1f ps" $corner $mean]
  puts $channel [format "%-8s %9s %9s %9s %9s %9s" interface registers earliest latest mean "from mean"]
  set farthest 0.0
  foreach {name patterns} $port_interfaces {
    set arrivals [lmap pin [port_register_clock_pins $patterns] {arrival $pin $corner}]
    if {![llength $arrivals]} {
      puts $channel [format "%-8s %9d" $name 0]
      continue
    }
    foreach value $arrivals {
      if {abs($value - $mean) > abs($farthest)} {
        set farthest [expr {$value - $mean}]
      }
    }
    set interface_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%-8s %9d %9.1f %9.1f %9.1f %+9.1f" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $interface_mean [expr {$interface_mean - $mean}]]
  }
  # Sign-off's bound on a port register's arrival is 5% of the period.
  puts $channel [format "farthest port register from the mean: %+.1f ps, bound %.1f ps" $farthest \
    [expr {0.05 * [get_property [get_clocks clk] period]}]]
  close $channel
  puts [exec cat $file]
}
