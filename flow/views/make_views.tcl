set output [lindex $argv 0]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeregfile_128x64 fakeram7_64x28}

file mkdir $output/ir $output/ss $output/ff

# TIMING VIEWS
# The kit gives these macros one typical view. The flow and signoff read it
# at both corners, under the 10% derate of the constraints.
foreach macro $macros {
  foreach corner {ss ff} {
    file copy -force $kit/$macro.lib $output/$corner/$macro.lib
    file mtime $output/$corner/$macro.lib [clock seconds]
  }
}

# POWER VIEWS
# Same cells, pins and arcs, without internal or leakage power, so that the
# IR check sees the specified macro power alone (1.5 mW a bank, 0.6 mW a log RAM).
foreach macro $macros {
  set source [open $kit/$macro.lib r]
  set target [open $output/ir/$macro.lib w]
  set depth 0
  set skipped 0
  while {[gets $source line] >= 0} {
    if {$depth == 0 && [regexp {^\s*internal_power\s*\(} $line]} {
      set depth 1
      incr skipped
      incr depth [expr {[regexp -all {\{} $line] - 1}]
      incr depth [expr {-[regexp -all {\}} $line]}]
      continue
    }
    if {$depth > 0} {
      incr depth [regexp -all {\{} $line]
      incr depth [expr {-[regexp -all {\}} $line]}]
      continue
    }
    regsub {cell_leakage_power\s*:\s*[0-9.eE+-]+} $line {cell_leakage_power : 0.0} line
    puts $target $line
  }
  close $source
  close $target
  if {$skipped == 0} {
    error "$macro: no internal_power group found in the kit's view"
  }
  puts "$macro: $skipped internal_power groups removed"
}
