set stage_input $::env(HUB_NETLIST)
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl

# CELLS AND FLOPS PER UNIT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set flops {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  dict incr cells $unit
  dict incr flops $unit [$master isSequential]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}

set total_cells 0
set total_flops 0
set total_area 0.0
puts [format "%-16s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-16s %8d %8d %10.1f" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $areas $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_flops [dict get $flops $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts [format "%-16s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
puts [format "top's own logic: %d cells against 16,000 planned and a ceiling of 32,000" $total_cells]
