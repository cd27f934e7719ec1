source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice
set reports $build/reports

read_db $build/route.odb
read_libraries {ss ff}
set_repair_defaults
set ::clock_tree_built 1
read_constraints constraints/lbist_slice.func.sdc
source flow/lbist_slice/flow_mode.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

# ROUTED PARASITICS
foreach corner {ss ff} {
  read_spef -corner $corner $build/route.spef
}
report_eco_slack "routed"

# Only nets whose pins changed or moved lose their wires, and the router puts
# them back.
set before [net_signatures]
set masters [instance_masters]
global_route -start_incremental

source flow/lbist_slice/port_buffers.tcl
puts "eco: $port_buffers port buffers"

# REPAIR
# Slew and capacitance first: the first ECO left 11 pins in the updater over
# the slew limit. Then setup, with SLVT, and hold with RVT buffers. Flops and
# clock gates keep their size: a resized scan flop can lose the access to its
# pins. The margin is 20%: at 10%, two picker pins that the repair left
# under its own estimate read 0.3227 ns against 0.32 once rerouted (slice
# ECO record, third round).
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {SDFH* ICG*}
# The margin covers the ring inputs' buffered paths, which read 11 ps at
# repair and -45 ps once routed and extracted in the first ECO.
repair_timing -setup -setup_margin 20 -repair_tns 100
set_dont_use {*_ASAP7_75t_SL}
unset_dont_use {BUF*_ASAP7_75t_R}
set_dont_use {BUF*_ASAP7_75t_L}
repair_timing -hold -hold_margin 6
unset_dont_use {BUF*_ASAP7_75t_L}
set_dont_use {BUF*_ASAP7_75t_R}

# Cells that repair left alone are locked, so that legalization moves only
# new and resized ones. New cells also keep a site clear on each side.
lock_unchanged $masters
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
unlock_all
check_placement -verbose
set touched [destroy_changed_wires $before]
global_route -end_incremental
report_eco_slack "after repair, $touched nets changed"

# DETAILED ROUTE
# Rerouting only the touched nets stopped in the router's third pass, on the
# scan input of a picker flop that the ECO had not touched (DRT-1231), in
# every attempt. Every signal wire is therefore routed again from the kept
# guides, as at the route stage.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route \
  -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1

# The port nets' dont-touch marks would keep later stages from touching
# them.
foreach net $port_nets {
  $net setDoNotTouch 0
}
write_db $build/eco.odb
