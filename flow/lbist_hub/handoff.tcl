# One corner a session: with several loaded, every view would get the slow
# clock-to-output.
set corners [list $::env(HUB_CORNER)]
set stage_input $::env(HUB_BUILD)/final.odb
set stage_sdc ""
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set handoff $::env(HUB_BUILD)/handoff
file mkdir $handoff

# VIEWS
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
read_spef $::env(HUB_BUILD)/final.spef
write_timing_model -library_name lbist_hub_$corners -cell_name lbist_hub $handoff/lbist_hub_$corners.lib

if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff/lbist_hub.lef
  foreach {from to} [list final.gds lbist_hub.gds final.v lbist_hub.v final.spef lbist_hub.spef] {
    file copy -force $::env(HUB_BUILD)/$from $handoff/$to
  }
  file copy -force $::env(HUB_FUNC_SDC) $handoff/lbist_hub.func.sdc
  file copy -force $::env(HUB_SHIFT_SDC) $handoff/lbist_hub.shift.sdc
}
