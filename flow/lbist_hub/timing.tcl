set stage_input $::env(HUB_BUILD)/place.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
source $::env(HUB_ROOT)/flow/common/checks.tcl
set reports $::env(HUB_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
estimate_parasitics -placement

# SLACK
set summary [open $reports/summary.txt w]
set setup_wns [expr {[sta::worst_slack_scene $ss max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene $ff min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]
puts $summary [format "setup at SS: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $summary [format "hold at FF: WNS %.1f ps, TNS %.1f ps (ideal clocks)" $hold_wns $hold_tns]
puts $summary [format "setup at FF: WNS %.1f ps; hold at SS: WNS %.1f ps" \
  [expr {[sta::worst_slack_scene $ff max] * 1e12}] [expr {[sta::worst_slack_scene $ss min] * 1e12}]]

# CELLS, AREA AND VT
set cells 0
set cell_area 0.0
set flops 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set slice_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set slice_area [expr {$slice_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  }
}
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $slice_area}]
puts $summary [format "cells %d (flops %d), cell area %.1f um2, %.1f%% of the %.0f um2 outside the slices" \
  $cells $flops $cell_area [expr {100.0 * $cell_area / $free_area}] $free_area]
puts $summary [format "Vt: LVT %d, RVT %d, SLVT %d (%.1f%% of cells, limit 25%%)" \
  [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL] \
  [expr {100.0 * [dict get $vt_count SL] / $cells}]]

# WORST PATHS
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/worst_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/worst_hold_ff.txt

puts $summary "\nworst 2000 setup endpoints at SS by unit (worst slack ps, endpoints, units, worst path):"
puts $summary [path_classes ss 2000 25]
close $summary

# CONGESTION
set_routing_layers -signal M2-M7 -clock M4-M7
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set route_log [utl::teeStringEnd]
set overflow [regexp -inline -line {^Total\s.*$} $route_log]
set summary [open $reports/summary.txt a]
puts $summary "\nglobal route: [string trim [join $overflow]]"
close $summary
