source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice
set reports $build/reports
file mkdir $reports

read_db $build/global.odb
read_libraries {ss ff}
set_repair_defaults
read_constraints constraints/lbist_slice.func.sdc
source flow/lbist_slice/flow_mode.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SETUP REPAIR
# Sizing and buffering in LVT first. SLVT is then opened for what is left,
# which should be paths within 10% of the period, and its share is held to a
# working budget of 10% of the cells.
repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
report_slvt_share lvt_repair
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100
set_dont_use {*_ASAP7_75t_SL}
report_slvt_share slvt_repair

# HOLD REPAIR
# Hold buffers are RVT: the LVT and SLVT buffers are barred for this step.
unset_dont_use {BUF*_ASAP7_75t_R}
set_dont_use {BUF*_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
unset_dont_use {BUF*_ASAP7_75t_L}
set_dont_use {BUF*_ASAP7_75t_R}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
estimate_parasitics -placement
write_db $build/place.odb

# REPORTS
source flow/lbist_slice/report.tcl
