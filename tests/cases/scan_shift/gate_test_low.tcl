lassign $argv source target

set handle [open $source]
set text [read $handle]
close $handle

# The test enable of the first clock gate is tied to 0. The chains stay
# whole and pass the trace, so only the shift can show that the flops behind
# the gate hold.
if {![regexp -indices {\n\s*ICGx\w+\s+(\S+)\s*\(} $text gate name]} {
  puts stderr "gate_test_low: no clock gate in $source"
  exit 1
}
set start [lindex $gate 1]
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SE\([^)]*\)} $instance {.SE(1'b0)} changed]} {
  puts stderr "gate_test_low: the clock gate has no SE pin"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [string replace $text $start $end $changed]
close $handle
puts "gate_test_low: SE tied to 0 on [string range $text {*}$name]"
