# Hold is repaired in a session with FF alone, which cannot see what a buffer
# costs at SS. Data nets that fan out on paths with less than this much setup
# slack at SS are listed, and the hold session keeps its buffers off them.
proc write_critical_nets {file slack_ps} {
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $slack_ps -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      if {[string match htree_* [get_full_name $net]] || [string match clknet_* [get_full_name $net]]} continue
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set channel [open $file w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  puts "critical nets: [dict size $nets] with less than $slack_ps ps of setup slack at SS"
}
