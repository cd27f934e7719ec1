set tap_net [get_nets -of_objects [get_pins u_slice5/clk]]
set tap_driver {}
foreach pin [get_pins -of_objects $tap_net] {
  if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
    lappend tap_driver $pin
  }
}
if {![llength $tap_driver]} {
  set tap_driver [get_ports -of_objects $tap_net]
}
set tap_loads [get_pins -of_objects [get_nets u_slice5/clk] -filter "direction == input"]
if {[llength $tap_driver] != 1 || ![llength $tap_loads]} {
  error "u_slice5/clk: expected one driver and some loads, found [llength $tap_driver] and [llength $tap_loads]"
}

# The wire from the tree into the clock pin of u_slice5 is given 300 ps, far
# more than any tap spread seen, so the tap spread must fail with that slice
# latest.
foreach load $tap_loads {
  set_assigned_delay -net -from $tap_driver -to $load 300
}
