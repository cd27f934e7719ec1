# One corner a session: with several loaded, every view would get the slow
# clock-to-output.
set corners [list $::env(HUB_CORNER)]
set stage_input $::env(HUB_BUILD)/final.odb
set stage_sdc ""
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set handoff $::env(HUB_HANDOFF_OUT)
file mkdir $handoff

# VIEWS
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
read_spef $::env(HUB_BUILD)/final.spef
write_timing_model -library_name lbist_hub_$corners -cell_name lbist_hub $handoff/lbist_hub_$corners.lib

if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff/lbist_hub.lef
}
