# FUNCTIONAL MODE
# Scan enable and test mode held low, as in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

report_worst_slack -max > $reports/${stage}_setup.txt
report_tns -max >> $reports/${stage}_setup.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $reports/${stage}_setup.txt

report_worst_slack -min > $reports/${stage}_hold.txt
report_tns -min >> $reports/${stage}_hold.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/${stage}_hold.txt

# CLOCK
utl::redirectFileBegin $reports/${stage}_clock.txt
foreach scene {ss ff} {
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_skew -hold -scenes $scene -digits 1
  report_clock_min_period -scenes $scene
}
report_clock_latency -digits 1
utl::redirectFileEnd

# AREA AND VT MIX
utl::redirectFileBegin $reports/${stage}_area.txt
report_design_area
utl::redirectFileEnd

set counts {L 0 R 0 SL 0}
set hold_area 0.0
set clock_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  if {[regexp {(^|/)hold(_grt_)?\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set clock_area [expr {$clock_area + $area}]
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set summary [open $reports/${stage}_vt.txt w]
dict for {vt count} $counts {
  puts $summary [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "hold buffers %.1f um2, %.1f%% of cell area" $hold_area [expr {100 * $hold_area / $cell_area}]]
puts $summary [format "clock buffers %.1f um2" $clock_area]
close $summary

# PORT REGISTER ARRIVALS
# Sign-off holds the clock arrival of every register on a port path within
# 5% of the period of the mean register arrival. With both corners loaded the
# latest arrival is SS's and the earliest FF's.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set period [get_property [get_clocks clk] period]
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend register_pins $pin
    }
  }
  set port_cells {}
  set inputs [get_ports -filter "direction == input" {link_rx* ring_in* rst_n}]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  set outputs [get_ports -filter "direction == output" {link_tx* link_group* ring_out*}]
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  set spread [open $reports/${stage}_port_registers.txt w]
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set all [lmap pin $register_pins {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set worst 0.0
    set worst_cell ""
    set count 0
    foreach cell [dict keys $port_cells] {
      foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock"] {
        set offset [expr {[get_property $pin $property] - $mean}]
        incr count
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_cell $cell
        }
      }
    }
    puts $spread [format "%s: %d port registers, mean register arrival %.1f ps, farthest %+.1f ps (%s), bound %.1f ps" \
      $corner $count $mean $worst $worst_cell [expr {0.05 * $period}]]
  }
  close $spread
  puts [exec cat $reports/${stage}_port_registers.txt]
}
