# Tie cells and port buffers, in the route stage's global route and again in
# the ECO, where they then find nothing left to do. Sets port_nets and
# port_buffers, and marks the port nets dont-touch; the caller clears them.
# TIE CELLS
# Synthesis leaves one tie cell a module, and a TIELO in the checker drove 258
# buffers at 1.5 ns of slew. Each load gets a tie cell of its own.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# PORT BUFFERS
# Every switching port needs a buffer of its own. The ring inputs fan out to
# logic, and three scan outputs share their flop with the next scan input.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set net [[ord::get_db_block] findNet $name]
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  set location [[[ord::get_db_block] findBTerm $name] getBBox]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
    -location [list [ord::dbu_to_microns [$location xCenter]] [ord::dbu_to_microns [$location yCenter]]] \
    -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {[llength [$net getITerms]] == 1} continue
  set location [[[ord::get_db_block] findBTerm $name] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port \
    -location [list [ord::dbu_to_microns [$location xCenter]] [ord::dbu_to_microns [$location yCenter]]] \
    -buffer_name port_buffer -net_name port_net
  incr port_buffers
}

# Repair must leave the port nets alone: rebuffering a port net that has
# one load stops with RSZ-3009. The buffers themselves may be resized.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    lappend port_nets [$bterm getNet]
  }
}
foreach net $port_nets {
  $net setDoNotTouch 1
}
