# Hold is repaired in a session with FF alone, which cannot see what a buffer
# costs at SS. Data nets on paths with less than this much setup slack at SS
# are listed, input port nets among them, and the hold session keeps its
# buffers off them.
proc write_critical_nets {file slack_ps} {
  set block [ord::get_db_block]
  set nets {}
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $slack_ps -group_path_count 100000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [$path_end pin]] 1
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[llength [get_ports -quiet $name]]} {
        set bterm [$block findBTerm $name]
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
      } else {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
      }
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[string match htree_* [$net getName]] || [string match clknet_* [$net getName]]} continue
      dict set nets [$net getName] 1
    }
  }
  set channel [open $file w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  # The paths' endpoints go beside the list: hold buffers at the pins of
  # other registers leave these paths alone.
  set channel [open [file rootname $file]_endpoints.txt w]
  puts $channel [join [dict keys $endpoints] \n]
  close $channel
  puts "critical nets: [dict size $nets] with less than $slack_ps ps of setup slack at SS, [dict size $endpoints] endpoints"
}

# Puts a buffer of the given master in front of one load pin, at (x, y) in
# um, by database edits alone, and returns it. insert_buffer with a location
# stopped with a floating-point exception in the detailed placer's
# legalisation (Opendp::pointOffMacro) at global route in the third run;
# the stage's own detailed_placement legalises the buffer instead.
proc buffer_pin {iterm master_name prefix x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$iterm getNet]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  # A net that repair must leave alone still takes a buffer's input here.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  $net setDoNotTouch $kept
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}
