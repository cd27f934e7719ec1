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

# REPAIR
# Setup first, with SLVT, then hold with RVT buffers. Only nets whose pins
# changed or moved lose their wires, and the router puts them back.
set before [net_signatures]
set masters [instance_masters]
global_route -start_incremental
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 3 -repair_tns 100
set_dont_use {*_ASAP7_75t_SL}
unset_dont_use {BUF*_ASAP7_75t_R}
set_dont_use {BUF*_ASAP7_75t_L}
repair_timing -hold -hold_margin 4
unset_dont_use {BUF*_ASAP7_75t_L}
set_dont_use {BUF*_ASAP7_75t_R}

# Cells that repair left alone are locked, so that legalization moves only
# new and resized ones and the routed pins around them keep their access.
# New cells also keep a site clear on each side: hold buffers abutting the
# picker's scan flops left their SI pins with no access point (DRT-1231).
lock_unchanged $masters
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
unlock_all
check_placement -verbose
set touched [destroy_changed_wires $before]
global_route -end_incremental
report_eco_slack "after repair, $touched nets rerouted"

# ROUTER MARKERS
# Detailed routing stops after a fixed number of passes, and the few markers
# left at the register files' pin edges are routed again from scratch.
set marked [destroy_marked_wires $reports/route_drc.rpt]
puts "eco: $marked nets with router markers rerouted"

# DETAILED ROUTE
route_with_retries $reports/eco_drc.rpt $build/eco.log
write_db $build/eco.odb
