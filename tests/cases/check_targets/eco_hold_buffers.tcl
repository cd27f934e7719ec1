# The hold buffers of the hub's ECO stage, named eco_hold_<N>, count as hold
# buffers too.
set ::case_prefix eco_hold_
source tests/cases/check_targets/hold_buffers.tcl
