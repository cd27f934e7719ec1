read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Every second logic cell that has an SLVT twin is swapped to it.
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [incr index] % 2} continue
  # The hub's H-tree cells are dont-touch in its final database, which bars
  # swapMaster; the case is a copy, so the mark is cleared.
  $inst setDoNotTouch 0
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL]]
  if {$twin ne "NULL" && $twin ne $master && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "case: $swapped cells swapped to SLVT"

write_db $::env(CASE_OUTPUT)
