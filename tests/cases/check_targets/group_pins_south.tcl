source tests/cases/check_targets/move_pins.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The link group pins go from the link edge down to the spine edge.
set die [$block getDieArea]
set pin [[lindex [[$block findBTerm {link_group[0]}] getBPins] 0] getBBox]
set moved [move_pins $block {link_group*} 0 [expr {[$die yMin] - [$pin yMin]}]]
puts "case: $moved link_group pins moved to the south edge"

write_db $::env(CASE_OUTPUT)
