proc read_stat {file} {
  set units {}
  set unit ""
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^=== (.+) ===} $line -> name]} {
      set unit [expr {$name eq "design hierarchy" ? "" : $name}]
      if {$unit ne ""} {
        regexp {\$(\S+)$} $unit -> path
        set unit [expr {[info exists path] ? [string map {lbist_slice. ""} $path] : $unit}]
        unset -nocomplain path
        dict set units $unit {cells 0 flops 0 area 0}
      }
      continue
    }
    if {$unit eq ""} continue
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
      dict set units $unit cells $count
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+(DFF|SDF)\S+} $line -> count]} {
      dict set units $unit flops [expr {[dict get $units $unit flops] + $count}]
    } elseif {[regexp {Chip area for module .*: ([0-9.]+)} $line -> area]} {
      dict set units $unit area $area
    }
  }
  close $channel
  return $units
}

set reports [lmap file $argv {read_stat $file}]
set names [lsort -unique [concat {*}[lmap report $reports {dict keys $report}]]]
set header [format "%-34s" unit]
foreach file $argv {
  append header [format " %9s %7s" cells flops]
}
puts $header
set totals [lrepeat [llength $argv] {0 0}]
foreach name $names {
  set line [format "%-34s" $name]
  set index 0
  foreach report $reports {
    if {[dict exists $report $name]} {
      set cells [dict get $report $name cells]
      set flops [dict get $report $name flops]
    } else {
      lassign {0 0} cells flops
    }
    append line [format " %9d %7d" $cells $flops]
    lassign [lindex $totals $index] total_cells total_flops
    lset totals $index [list [expr {$total_cells + $cells}] [expr {$total_flops + $flops}]]
    incr index
  }
  puts $line
}
set line [format "%-34s" total]
foreach total $totals {
  append line [format " %9d %7d" {*}$total]
}
puts $line
