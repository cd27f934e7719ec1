read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# CELL AREA
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)(eco_hold_|hold(_[a-z]+_)?)\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}

# EXTRA HOLD BUFFERS
# Named as repair_timing -hold names them (hold<N>), or as the hub's ECO does
# (eco_hold_<N>) where a case sets ::case_prefix, until they take a fifth of
# the cell area. They are left unplaced and unconnected, which the check does
# not read.
if {![info exists ::case_prefix]} {
  set ::case_prefix hold
}
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / $dbu2}]
set count [expr {int(ceil((0.2 * $cell_area - $hold_area) / 0.8 / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer $::case_prefix[expr {900000 + $index}]
}
puts [format "case: %d hold buffers added, %.1f um2" $count [expr {$count * $buffer_area}]]

write_db $::env(CASE_OUTPUT)
