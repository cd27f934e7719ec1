# Hold is repaired in a session with FF alone, which cannot see what a buffer
# costs at SS. Data nets on paths with less than this much setup slack at SS
# are listed, input port nets among them, and the hold session keeps its
# buffers off them.
proc write_critical_nets {file slack_ps} {
  set block [ord::get_db_block]
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $slack_ps -group_path_count 100000 -endpoint_path_count 1] {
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
  puts "critical nets: [dict size $nets] with less than $slack_ps ps of setup slack at SS"
}
