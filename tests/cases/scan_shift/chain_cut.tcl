lassign $argv source target

set handle [open $source]
set text [read $handle]
close $handle

# The scan input of the hundredth scan flop is tied to 0, which cuts its
# chain in two.
set flops [regexp -all -indices -inline {\n\s*SDF[HL]x\w+\s+(\S+)\s*\(} $text]
if {[llength $flops] < 200} {
  puts stderr "chain_cut: fewer than 100 scan flops in $source"
  exit 1
}
set flop [lindex $flops 198]
set name [lindex $flops 199]
set start [lindex $flop 1]
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^)]*\)} $instance {.SI(1'b0)} changed]} {
  puts stderr "chain_cut: the flop has no SI pin"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [string replace $text $start $end $changed]
close $handle
puts "chain_cut: SI tied to 0 on [string range $text {*}$name]"
