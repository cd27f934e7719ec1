source tests/cases/check_targets/move_pins.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The tile test bus goes from the west edge to the east edge at the same height.
set die [$block getDieArea]
set pin [[lindex [[$block findBTerm tile_cmd_valid] getBPins] 0] getBBox]
set moved [move_pins $block {tile_*} [expr {[$die xMax] - [$pin xMax]}] 0]
puts "case: $moved tile bus pins moved to the east edge"

write_db $::env(CASE_OUTPUT)
