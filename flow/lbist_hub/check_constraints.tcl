source $::env(HUB_ROOT)/flow/common/checks.tcl
set stage_input $::env(HUB_NETLIST)
set stage_sdc ""
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl

# The common reader stops on a name that matches nothing, which OpenSTA only warns about.
read_constraints $::env(HUB_CHECK_SDC)
check_constraints
report_clock_properties
