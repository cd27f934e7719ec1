source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice

read_db $build/grid.odb
read_libraries {ss ff}
set_repair_defaults
read_constraints constraints/lbist_slice.func.sdc

source flow/lbist_slice/flow_mode.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# One timing-driven reweighting, at 30% overflow, in place of the default
# two. It gives the same slack after repair in two thirds of the time, which
# CI needs.
global_placement -timing_driven -routability_driven -density 0.60 \
  -timing_driven_net_reweight_overflow {30}

# PORT REGISTERS
# One gate deep and the registers alone: moving the cells between a ring
# output's register and its pin as well left the routed slice at -28.7 ps.
place_port_registers {clk scan_* test_mode} 1 0 0
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# SCAN CHAINS
stitch_scan_chains $scan_chains scan_in scan_out
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
check_macros
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/global.odb
