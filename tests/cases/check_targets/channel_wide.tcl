source tests/cases/check_targets/move_pins.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slices 1 and 6 move east into the corridor, with their link pins, until the
# channel west of them is 12.5 um. The slices are locked, so each is
# unlocked for the move.
set top [expr {[[[$block findInst u_slice1] getBBox] xMin] - [[[$block findInst u_slice0] getBBox] xMax]}]
set bottom [expr {[[[$block findInst u_slice6] getBBox] xMin] - [[[$block findInst u_slice7] getBBox] xMax]}]
set shift [expr {round(12.5 * $dbu) - min($top, $bottom)}]
foreach index {1 6} {
  set inst [$block findInst u_slice$index]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
  move_pins $block link${index}_* $shift 0
}
puts "case: u_slice1 and u_slice6 moved [expr {$shift / double($dbu)}] um east"

write_db $::env(CASE_OUTPUT)
