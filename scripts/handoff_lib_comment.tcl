# Writes into a hand-off Liberty view's library comment what the view
# leaves out, in place of the empty comment that write_timing_model writes.
# Usage: tclsh scripts/handoff_lib_comment.tcl VIEW LEVEL CORNER
lassign $argv view level corner
set corner [string toupper $corner]
set common "Boundary arcs of $level at $corner, mode func only (test_mode and scan_en at 0): no shift arcs, no port drivers. Written from the routed database with its extracted parasitics. fakeregfile_128x64 and fakeram7_64x28 have typical timing only, used at every corner, so every arc through them is an estimate."
if {$level eq "lbist_slice"} {
  set path "The clock tree path is the slice's own insertion from its clk pin, which the arcs leave out and a top with propagated clocks adds back."
} else {
  set path "The clock tree path stands for the H-tree alone, from the clk port to the earliest clock pin and the latest slice clk pin; the registers' insertion is not in it (integration notes, What the views leave out)."
}
set channel [open $view r]
set text [read $channel]
close $channel
set count [regsub {\n  comment( +): "";} $text "\n  comment\\1: \"$common $path\";" text]
if {$count != 1} {
  puts stderr "$view: no empty library comment to fill"
  exit 1
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "$view: comment written"
