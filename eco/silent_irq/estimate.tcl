# Cells and nets that the patch adds, by unit, from the two syntheses' own
# statistics (Yosys stat: cells, and wires for nets).
proc read_stat {path} {
  set channel [open $path r]
  set units {}
  set unit ""
  foreach line [split [read $channel] \n] {
    if {[string match "=== design hierarchy ===*" $line]} {
      break
    }
    if {[regexp {^=== (\S+) ===} $line -> name]} {
      set unit $name
      dict set units $unit [dict create cells 0 nets 0]
    } elseif {$unit ne "" && [regexp {^\s+(\d+)\s+-\s+wires$} $line -> count]} {
      dict set units $unit nets $count
    } elseif {$unit ne "" && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
      dict set units $unit cells $count
    }
  }
  close $channel
  if {![dict size $units]} {
    error "no unit statistics in $path"
  }
  return $units
}

lassign $argv released_path patched_path
set released [read_stat $released_path]
set patched [read_stat $patched_path]

puts [format "%-52s %8s %8s %8s %8s" unit cells added nets added]
set total_cells 0
set total_nets 0
foreach unit [lsort [dict keys $patched]] {
  if {![dict exists $released $unit]} {
    error "unit $unit is not in the released synthesis"
  }
  set cells [dict get $patched $unit cells]
  set nets [dict get $patched $unit nets]
  set added_cells [expr {$cells - [dict get $released $unit cells]}]
  set added_nets [expr {$nets - [dict get $released $unit nets]}]
  if {$added_cells || $added_nets} {
    puts [format "%-52s %8d %8d %8d %8d" $unit $cells $added_cells $nets $added_nets]
  }
  incr total_cells $added_cells
  incr total_nets $added_nets
}
foreach unit [dict keys $released] {
  if {![dict exists $patched $unit]} {
    error "unit $unit is missing from the patched synthesis"
  }
}
puts "estimate: the patch adds $total_cells cells and $total_nets nets"
