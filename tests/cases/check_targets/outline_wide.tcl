read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The die grows a tenth wider to the east, away from every pin but wf_e.
set die [$block getDieArea]
set width [expr {[$die dx] + [$die dx] / 10}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
puts "case: die widened to [expr {$width / double([$block getDbUnitsPerMicron])}] um"

write_db $::env(CASE_OUTPUT)
