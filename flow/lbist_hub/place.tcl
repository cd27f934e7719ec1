set stage_input $::env(HUB_BUILD)/pdn.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
source $::env(HUB_ROOT)/flow/lbist_hub/flow_mode.tcl
source $::env(HUB_ROOT)/flow/common/scan.tcl
source $::env(HUB_ROOT)/flow/lbist_hub/scan.tcl
source $::env(HUB_ROOT)/flow/common/pins.tcl
source $::env(HUB_ROOT)/flow/common/checks.tcl

# LIBRARY CELLS
# LVT carries the logic. RVT is kept for hold buffers later, and SLVT is let in only for setup repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# Resets fan out to every register, and a fanout limit makes the resizer build trees for them.
set_max_fanout 24 [current_design]

# SCAN FLOPS
swap_scan_flops scan_en

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so the two mode pins get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_port_buffer
}

# GLOBAL PLACEMENT
global_placement -density 0.6 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# PORT REGISTERS
# The wavefront ports' registers move to their pins with the cells between,
# two gates deep, which reaches both the slot and the spare register behind
# each flit output's select (R15). Placed where the placer put them, those
# registers sat at the centre, and the west and east flit outputs missed by
# 47.8 and 19.0 ps (hub-place-17); every other port class met there with
# 13 ps or more. The mesh registers move alone to the corridor's pins.
#
# At the west end the AXI, tile, status and wavefront pins share the
# spine's 26 um mouth. Moving every port's cells there (hub-place-16) took
# the nets that cross the spine 30 um from the west edge from 313 to 865 in
# a trial on the globally placed hub, since a register at its pin sends its
# input, and often its fed-back output, through the spine instead of one
# pin wire, and global route overflowed there (grade-1). So the west end's
# AXI, tile and status registers and the west wavefront inputs, whose paths
# met unmoved, stay where the placer puts them, and the trial count is 460.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
place_port_registers {clk scan_* test_mode link* wf_* s_axi_* tile_* irq axi_clk_phase} 0 0 8
place_port_registers {clk scan_* test_mode link* s_axi_* tile_* mesh_* irq axi_clk_phase rst_n wf_w_in_*} 3 1 8
place_block_pin_registers rst_n

# HOLD MUXES
# A register that keeps its value is a flop behind a mux that feeds its own
# output back. Moved to its pin alone, such a register sends both its input
# and its fed-back output through the spine. The mux, built of one gate or
# of two (NAND2 into NAND2), goes with its register, so that only the new
# data crosses.
proc hold_mux {flop} {
  set d [$flop findITerm D]
  set q [$flop findITerm QN]
  if {$d eq "NULL" || $q eq "NULL" || [$d getNet] eq "NULL" || [$q getNet] eq "NULL"} {
    return {}
  }
  # The output comes back directly or through one inverter or buffer.
  set fed_back [list [$q getNet]]
  foreach iterm [[$q getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend fed_back [$output getNet]
        }
      }
    }
  }
  # The mux is the gate that drives D, or that gate and the one before it
  # where the mux is built of two levels (NAND2 into NAND2).
  set first [gate_driving [$d getNet]]
  if {$first eq "NULL"} {
    return {}
  }
  if {[takes_any $first $fed_back]} {
    return [list $first]
  }
  foreach iterm [$first getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set second [gate_driving [$iterm getNet]]
    if {$second ne "NULL" && [takes_any $second $fed_back]} {
      return [list $first $second]
    }
  }
  return {}
}

proc gate_driving {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    return NULL
  }
  return $inst
}

proc takes_any {inst nets} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $nets} {
      return 1
    }
  }
  return 0
}

set hold_muxes 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [$inst getLocation] || ![is_port_flop $inst]} continue
  lassign [$inst getLocation] x y
  foreach mux [hold_mux $inst] {
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    incr hold_muxes
  }
}
puts "pins: $hold_muxes hold mux cells moved beside their port registers"

# SPINE ENDS
# The first 20 um of each spine end carry the pins' wires, and at the west
# end also the clock trunk from the clk pin and the ring's head and tail to
# u_slice0 and u_slice7. With the wavefront port cells packed there
# (hub-place-21), global route removed its overflow only by detours: 263
# nets ran more than 20 um beyond their pins' box, a top-tree clock net by
# 186 um round u_slice7, which made the west flit registers' clock 360 ps
# late (setup -725 ps). Padding the cells alone (hub-place-23) still left
# 129 detours at the west end and the clock trunk 106 um out of its way. So
# the cells moved to an end pin go 20 um inward, where the spine was empty,
# and are padded to twice their width, so that the legaliser spreads them
# to about half density (hub-place-25: global route converged in five extra
# iterations, 4 detours, and setup met after its repair).
set dbu [$block getDbUnitsPerMicron]
set die_east [[$block getDieArea] xMax]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set inward 0
set padded 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [$inst getLocation]} continue
  lassign [$inst getLocation] x y
  if {$x < 10 * $dbu} {
    $inst setLocation [expr {$x + 20 * $dbu}] $y
    incr inward
  } elseif {$x > $die_east - 10 * $dbu} {
    $inst setLocation [expr {$x - 20 * $dbu}] $y
    incr inward
  }
  set pad [expr {int(ceil([[$inst getMaster] getWidth] / double($site) / 2.0))}]
  dpl::set_padding_inst $inst $pad $pad
  incr padded
}
puts "pins: $inward cells at the spine ends moved 20 um inward, $padded moved cells padded to twice their width"

# SCAN CHAINS
stitch_top_chains scan_in scan_out 4 DLLx1_ASAP7_75t_L 16
global_connect

# DESIGN REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

# SETUP REPAIR
# Sizing and buffering in LVT first, then SLVT for what is left, within a
# working budget of 10% of the cells. Flops and latches stay LVT.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
report_slvt_share lvt_repair
unset_dont_use *_ASAP7_75t_SL
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 10 -repair_tns 100
set_dont_use *_ASAP7_75t_SL
report_slvt_share slvt_repair
detailed_placement
optimize_mirroring
check_placement -verbose

# SUMMARY
estimate_parasitics -placement
report_design_area
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
puts [format "placed: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF, ideal clocks" \
  [expr {[sta::worst_slack_scene $ss max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}] \
  [expr {[sta::worst_slack_scene $ff min] * 1e12}]]

write_db $::env(HUB_BUILD)/place.odb
