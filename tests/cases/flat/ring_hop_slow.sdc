set slow_driver [get_pins -of_objects [get_nets {u_slice1/ring_out[7]}] -filter "direction == output"]
if {[llength $slow_driver] != 1} {
  error "expected one cell driving u_slice1/ring_out\[7\], found [llength $slow_driver]"
}

# The cell that drives bit 7 of the ring out of u_slice1 is given 1500 ps,
# more than the period, so the hop into u_slice2 must fail setup.
foreach edge [get_timing_edges -to $slow_driver] {
  set_assigned_delay -cell -from [get_property $edge from_pin] -to $slow_driver 1500
}
