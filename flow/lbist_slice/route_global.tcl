source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice
set reports $build/reports
file mkdir $reports

read_db $build/cts.odb
read_libraries {ss ff}
set_repair_defaults
set ::clock_tree_built 1
read_constraints constraints/lbist_slice.func.sdc
source flow/lbist_slice/flow_mode.tcl
set_thread_count 8

# LAYERS
# The trial route of the placement, at a flat 0.25, used half of M2, 42% of
# M3, 30% of M4 and 11% of M5, and needed extra passes to clear the overflow
# at the register files' pin edges. M2 keeps room for pin access, and M4 and M5,
# which pass over the macros, are opened further so that long nets climb.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10

# GLOBAL ROUTE
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED PARASITICS
# Routed clock leaves and the reset fanout come out slower than the
# placement estimate, so setup and hold are repaired again, as after the
# tree, and only the nets that repair touched are routed again.
repair_design
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100
set_dont_use {*_ASAP7_75t_SL}

unset_dont_use {BUF*_ASAP7_75t_R}
set_dont_use {BUF*_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
unset_dont_use {BUF*_ASAP7_75t_L}
set_dont_use {BUF*_ASAP7_75t_R}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
write_db $build/grt.odb

# REPORTS
set stage grt
source flow/lbist_slice/report_stage.tcl
