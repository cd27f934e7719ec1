# Silent-input interrupt: the patch's netlist change on the released routed hub.
set corners ss
set stage_input $::env(SILENT_START)
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
source $::env(HUB_ROOT)/flow/common/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
source $::env(HUB_ROOT)/flow/lbist_hub/flow_mode.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SILENT_START_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set before [net_signatures]

# QUERIES
# Registers go by their RTL names, without the suffix that synthesis adds
# and the escapes that the database keeps.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base] && [[$inst getMaster] isSequential]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "edit: no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "edit: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ {\[} ] {\]}} $name]]
  if {$net eq "NULL"} {
    error "edit: no net $name"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "edit: net [$net getName] has no driver"
  }
  return [center [$driver getInst]]
}

# The global router follows the edit, so that the new and touched nets get
# guides; the other nets keep their wires.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental

# NEW CELLS
# A cell is named silent_irq_<name> and drives silent_irq_net_<name>, since
# a Verilog reader takes a cell and a wire of one name as a clash. Its
# inputs are nets, or other new cells by name; registers are placed here as
# well, with their D pin in the input list.
set cells {}
proc cell {name master inputs} {
  global cells
  dict set cells $name [dict create master $master inputs $inputs]
}

proc input_net {source} {
  global cells
  if {[dict exists $cells $source]} {
    return [named_net [dict get $cells $source output]]
  }
  return $source
}

# LOGIC
# The decode, the clear and the read follow lbist_regs as patched; the mark is
# the event that sets an input's silent register, its next state while its
# output is 0, taken at each register's own D and QN pins.
set irq [register u_regs/irq]
set read_data [register {u_regs/response_data[3]}]
# Synthesis coded the access state one-hot. In the released netlist state[0]
# is IDLE and state[2] is READ, as its next-state logic shows (IDLE after
# reset, READ after IDLE on a read outside the slice window); the
# equivalence check against the patched synthesis would catch a wrong pick.
set idle [register {u_regs/state[0]}]
set read [register {u_regs/state[2]}]

proc request_word {bit} {
  return [named_net "request_word\[$bit\]"]
}

cell high_bits OR4x1_ASAP7_75t_L [list A [request_word 13] B [request_word 12] C [request_word 11] D [request_word 10]]
cell middle_bits OR4x1_ASAP7_75t_L [list A [request_word 9] B [request_word 8] C [request_word 7] D [request_word 6]]
cell low_bits OR4x1_ASAP7_75t_L [list A [request_word 5] B [request_word 4] C [request_word 3] D [request_word 2]]
cell first_words NOR3x1_ASAP7_75t_L [list A high_bits B middle_bits C low_bits]
cell select_status AND3x1_ASAP7_75t_L [list A first_words B [request_word 0] C [pin_net [register {u_axi/request_word[1]}] QN]]
cell select_enable AND3x1_ASAP7_75t_L [list A first_words B [request_word 1] C [pin_net [register {u_axi/request_word[0]}] QN]]
cell idle INVx1_ASAP7_75t_L [list A [pin_net $idle QN]]
cell local_write AND3x1_ASAP7_75t_L [list A [named_net request] B [named_net request_write] C idle]

# STATUS BIT 3
set marks {}
for {set port 0} {$port < 4} {incr port} {
  set silent [register "u_wavefront/g_input\[$port\].u_input/silent"]
  lappend marks [pin_net $silent D] [pin_net $silent QN]
}
cell mark_012 AO222x2_ASAP7_75t_L [list A1 [lindex $marks 0] A2 [lindex $marks 1] B1 [lindex $marks 2] B2 [lindex $marks 3] C1 [lindex $marks 4] C2 [lindex $marks 5]]
cell status_clear AND3x1_ASAP7_75t_L [list A local_write B select_status C [named_net "request_data\[3\]"]]
cell status_keep NOR2x1_ASAP7_75t_L [list A status B status_clear]
cell status_hold AND2x2_ASAP7_75t_L [list A status_keep B [named_net core_rst_n]]
# Input 3's mark is the latest, so it takes the last gate alone.
cell status_next AO211x2_ASAP7_75t_L [list A1 [lindex $marks 6] A2 [lindex $marks 7] B mark_012 C status_hold]
cell status SDFHx1_ASAP7_75t_L [list D status_next]

# ENABLE BIT 3
cell enable_write AND2x2_ASAP7_75t_L [list A local_write B select_enable]
cell enable_hold NOR2x1_ASAP7_75t_L [list A enable_write B enable]
cell enable_load AND2x2_ASAP7_75t_L [list A enable_write B [named_net "request_data\[3\]"]]
cell enable_next OA21x2_ASAP7_75t_L [list A1 enable_hold A2 enable_load B [named_net core_rst_n]]
cell enable SDFHx1_ASAP7_75t_L [list D enable_next]

# IRQ
# The register's D takes bit 3's term beside the old OR of bits 0 to 2.
set irq_old [pin_net $irq D]
cell irq_both NOR2x1_ASAP7_75t_L [list A status B enable]
cell irq_next AO21x1_ASAP7_75t_L [list A1 [named_net core_rst_n] A2 irq_both B $irq_old]

# READ DATA BIT 3
# The old read mux gives bit 3 as 0 at both addresses, so the new term is
# ORed in ahead of the response register.
set read_old [pin_net $read_data D]
cell status_true INVx1_ASAP7_75t_L [list A status]
cell enable_true INVx1_ASAP7_75t_L [list A enable]
cell read_select AO22x1_ASAP7_75t_L [list A1 select_status A2 status_true B1 select_enable B2 enable_true]
cell reading INVx1_ASAP7_75t_L [list A [pin_net $read QN]]
cell read_next AO21x1_ASAP7_75t_L [list A1 reading A2 read_select B $read_old]

# PLACES
# The status register and its last gate sit among the four silent
# registers whose marks they take, since the marks come late in the cycle,
# and the gate that merges the marks of inputs 0 to 2 sits among those
# three; the enable register sits by its sibling bits. Every other new cell goes to the
# mean place of what it connects to: each input net's driver, the
# registers that take its output and the other new cells, which
# are settled together over a few rounds.
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set anchors {}
set points {}
for {set port 0} {$port < 4} {incr port} {
  lappend points [center [register "u_wavefront/g_input\[$port\].u_input/silent"]]
}
set silent_middle [mean $points]
dict set anchors mark_012 [mean [lrange $points 0 2]]

# The status register takes the leaf of the top register tree with the
# latest clock within 40 um of the silent registers' mean place, and stands
# by that leaf's buffer: the marks arrive 70 to 110 ps before the silent
# registers' own setup at SS, and the leaves there differ by 25 ps.
set status_leaf {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_htree_top_net_regs [$inst getName]]} continue
  if {[distance [center $inst] $silent_middle] > [ord::microns_to_dbu 40]} continue
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {![llength $status_leaf] || $arrival > [lindex $status_leaf 0]} {
    set status_leaf [list $arrival $inst]
  }
}
if {![llength $status_leaf]} {
  error "edit: no leaf of the top register tree near the silent registers"
}
lassign $status_leaf arrival leaf_buffer
set status_clock [[$leaf_buffer findITerm Y] getNet]
dict set anchors status [center $leaf_buffer]
dict set anchors status_next [center $leaf_buffer]
puts [format "edit: status register on %s (clock %.1f ps at SS)" [$status_clock getName] $arrival]
set points {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend points [center [register "u_regs/irq_enable\[$bit\]"]]
}
dict set anchors enable [mean $points]

set register_names [dict create status {u_regs/irq_status\[3\]$_SDFF_PN0_} enable {u_regs/irq_enable\[3\]$_SDFFE_PN0P_}]
set sinks [dict create irq_next [list $irq] read_next [list $read_data]]
set links {}
dict for {name cell} $cells {
  foreach {pin source} [dict get $cell inputs] {
    if {[dict exists $cells $source]} {
      dict lappend links $name $source
      dict lappend links $source $name
    }
  }
}

set location $anchors
set start [mean [dict values $anchors]]
dict for {name cell} $cells {
  if {![dict exists $location $name]} {
    dict set location $name $start
  }
}
for {set round 0} {$round < 20} {incr round} {
  set next $anchors
  dict for {name cell} $cells {
    if {[dict exists $anchors $name]} continue
    set here [dict get $location $name]
    set points {}
    foreach {pin source} [dict get $cell inputs] {
      if {[dict exists $cells $source]} {
        lappend points [dict get $location $source]
      } else {
        lappend points [driver_place $source]
      }
    }
    if {[dict exists $sinks $name]} {
      foreach inst [dict get $sinks $name] {
        lappend points [center $inst]
      }
    }
    foreach other [dict get $links $name] {
      if {![dict exists [dict get $cells $name] inputs] || [lsearch -exact [dict get $cells $name inputs] $other] < 0} {
        lappend points [dict get $location $other]
      }
    }
    dict set next $name [mean $points]
  }
  set location $next
}

# INSTANCES AND NETS
dict for {name cell} $cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "edit: no master [dict get $cell master]"
  }
  set instance_name [expr {[dict exists $register_names $name] ? [dict get $register_names $name] : "silent_irq_$name"}]
  if {[$block findInst $instance_name] ne "NULL" || [$block findNet silent_irq_net_$name] ne "NULL"} {
    error "edit: $instance_name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $instance_name]
  lassign [dict get $location $name] x y
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set output [expr {[$master isSequential] ? "QN" : "Y"}]
  set net [odb::dbNet_create $block silent_irq_net_$name]
  [$inst findITerm $output] connect $net
  dict set cells $name instance $inst
  dict set cells $name output silent_irq_net_$name
  puts "edit: $instance_name ([dict get $cell master]) at [format {%.2f %.2f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] um"
}
# TAPS
# A new gate more than 10 um from the driver of the net it reads takes the
# net through a buffer of its own beside that driver, so that the existing
# net gains one pin and no long wire. The taps are on the named nets at
# their sources (the AXI slave's and the reset's registers at the west
# edge), not on the repair buffers' copies across the spine: in the first
# trial a direct tap on the request_word registers slowed their paths into
# u_summary by 50 ps, and in the first and fourth trials the copies that
# were tapped and routed again ran too close to the H-tree's wide M6 wires
# at its root, which the router did not see and sign-off's routing check
# did. The marks are read directly, since they come late.
set tap_distance [ord::microns_to_dbu 10]
set taps {}
set tap_count 0
proc tap {net place} {
  global taps tap_count tap_distance late_nets block db
  if {[dict exists $late_nets [$net getName]] || [distance [driver_place $net] $place] <= $tap_distance} {
    return $net
  }
  if {![dict exists $taps [$net getName]]} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] silent_irq_tap_$tap_count]
    set output [odb::dbNet_create $block silent_irq_tap_net_$tap_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set taps [$net getName] [list $buffer $output]
    puts "edit: [$buffer getName] taps [$net getName] beside [$driver getName]"
    incr tap_count
  }
  return [lindex [dict get $taps [$net getName]] 1]
}
set late_nets {}
foreach net $marks {
  dict set late_nets [$net getName] 1
}
dict for {name cell} $cells {
  set inst [dict get $cell instance]
  foreach {pin source} [dict get $cell inputs] {
    if {[dict exists $cells $source]} {
      set net [input_net $source]
    } else {
      set net [tap $source [center $inst]]
    }
    [$inst findITerm $pin] connect $net
  }
}

# The irq and read data registers take the new terms.
foreach {name inst} [list irq_next $irq read_next $read_data] {
  set pin [$inst findITerm D]
  $pin disconnect
  $pin connect [named_net silent_irq_net_$name]
}

# SCAN AND CLOCK
# Each new register goes into a top chain right after the nearest top
# register whose scan output feeds the next register's scan input directly,
# so the chain keeps its order and grows by one; for the status register a
# neighbour on its own leaf comes first. It takes the scan enable of the
# register after it. The enable register takes its neighbour's leaf of the
# top register tree.
set top_links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set next [$iterm getInst]
    if {![string match SDFH* [[$next getMaster] getName]]} continue
    lappend top_links [list $inst $iterm]
  }
}
set stitched {}
foreach name {status enable} {
  set inst [dict get $cells $name instance]
  set place [center $inst]
  set best {}
  foreach link $top_links {
    lassign $link previous next_si
    if {[dict exists $stitched [$previous getName]]} continue
    set clock [[$previous findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_htree_top_net_regs [$clock getName]]} continue
    set other_leaf [expr {$name eq "status" && $clock ne $status_clock}]
    set key [list $other_leaf [distance [center $previous] $place]]
    if {![llength $best] || [lindex $key 0] < [lindex $best 0 0]
        || ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $previous $next_si]
    }
  }
  if {![llength $best]} {
    error "edit: no top chain link for [$inst getName]"
  }
  lassign $best key previous next_si
  dict set stitched [$previous getName] 1
  set next [$next_si getInst]
  [$inst findITerm SI] connect [pin_net $previous QN]
  $next_si disconnect
  $next_si connect [named_net silent_irq_net_$name]
  [$inst findITerm SE] connect [pin_net $next SE]
  set clock [expr {$name eq "status" ? $status_clock : [pin_net $previous CLK]}]
  [$inst findITerm CLK] connect $clock
  puts "edit: [$inst getName] in the chain after [$previous getName], before [$next getName], on [$clock getName]"
}

# LEGAL PLACES
# The existing cells are locked, so only the new cells move, each to the
# nearest free sites.
set new_names {}
dict for {name cell} $cells {
  lappend new_names [[dict get $cell instance] getName]
}
dict for {name tap} $taps {
  lappend new_names [[lindex $tap 0] getName]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_names [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
unlock_all
check_placement -verbose
set moved 0
dict for {name cell} $cells {
  set inst [dict get $cell instance]
  lassign [dict get $location $name] x y
  lassign [center $inst] legal_x legal_y
  set moved [expr {max($moved, abs($legal_x - $x) + abs($legal_y - $y))}]
  puts "edit: [$inst getName] legal at [format {%.2f %.2f} [ord::dbu_to_microns $legal_x] [ord::dbu_to_microns $legal_y]] um"
}
puts [format "edit: new cells at most %.2f um from their planned places" [ord::dbu_to_microns $moved]]

# TOUCHED NETS
set after [net_signatures]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
set channel [open $::env(SILENT_BUILD)/reports/edit_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
puts "edit: [expr {[dict size $cells] + [dict size $taps]}] cells added ([dict size $taps] of them taps), [llength $touched] nets touched"

# GUIDES
destroy_changed_wires $before
global_route -end_incremental -congestion_report_file $::env(SILENT_BUILD)/reports/edit_congestion.rpt
set unguided {}
foreach name $touched {
  if {![llength [[$block findNet $name] getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "edit: nets without guides after the global route: $unguided"
}
write_db $::env(SILENT_BUILD)/edit.odb
