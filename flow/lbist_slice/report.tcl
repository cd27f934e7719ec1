# FLOW MODE
report_worst_slack -max > $reports/flow_setup.txt
report_worst_slack -min >> $reports/flow_setup.txt

# FUNCTIONAL MODE
# The flow repairs with the scan enable and the test mode free. These reports
# hold both low, as the functional mode does.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

report_worst_slack -max > $reports/setup.txt
report_tns -max >> $reports/setup.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $reports/setup.txt

set classes [open $reports/path_classes.txt w]
puts $classes "worst 2000 setup endpoints at SS by unit (worst slack ps, endpoints, units, worst path):"
puts $classes [path_classes ss 2000 25]
close $classes

report_worst_slack -min > $reports/hold.txt
report_tns -min >> $reports/hold.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/hold.txt

# AREA AND VT MIX
utl::redirectFileBegin $reports/area.txt
report_design_area
utl::redirectFileEnd
report_cell_usage -verbose -file $reports/cells.txt

set counts {L 0 R 0 SL 0}
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set summary [open $reports/vt.txt w]
dict for {vt count} $counts {
  puts $summary [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "hold buffers %.1f um2, %.1f%% of cell area" $hold_area [expr {100 * $hold_area / $cell_area}]]
close $summary
