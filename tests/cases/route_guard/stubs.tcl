# Stubs for scripts/route_guard.sh: the router prints the lines of the log
# named by ROUTE_GUARD_LOG through OpenROAD's own logger, so that the stage's
# utl::teeString capture reads them as it reads the router's; the database
# and constraint commands only print what they were asked to do.
foreach command {detailed_route read_db read_lef write_db read_sdc
                 set_propagated_clock set_routing_layers} {
  rename $command {}
}
proc detailed_route {args} {
  set channel [open $::env(ROUTE_GUARD_LOG) r]
  foreach line [split [string trimright [read $channel]] \n] {
    if {[regexp {^\[INFO DRT-(\d+)\] (.*)$} $line -> id text]} {
      utl::info DRT [scan $id %d] $text
    } else {
      puts $line
    }
  }
  close $channel
}
proc read_db {path} { puts "stub: read_db [file tail $path]" }
proc read_lef {path} {}
proc write_db {path} { puts "stub: write_db [file tail $path]" }
proc read_sdc {args} {}
proc set_propagated_clock {args} {}
proc set_routing_layers {args} {}
proc all_clocks {} { return {} }
source $::env(ROUTE_GUARD_SCRIPT)
