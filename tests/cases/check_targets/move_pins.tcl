proc move_pins {block pattern dx dy} {
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$corners
      }
    }
    incr moved
  }
  return $moved
}
