read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The core loses a tenth of its side at the north-east corner, which raises
# the utilization by about a quarter.
set core [$block getCoreArea]
set cut [expr {[$core dx] / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $cut}] [expr {[$core yMax] - $cut}]]
puts "case: core side cut by [expr {$cut / double([$block getDbUnitsPerMicron])}] um"

write_db $::env(CASE_OUTPUT)
