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
place_port_registers {clk scan_* test_mode link*} 3 1 8
place_block_pin_registers rst_n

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
