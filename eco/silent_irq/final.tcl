# Silent-input interrupt: fill, views and reports of the changed hub.
set corners ss
set stage_input $::env(SILENT_BUILD)/route.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
set_propagated_clock [all_clocks]
set reports $::env(SILENT_BUILD)/reports
set block [ord::get_db_block]

# FILL
# The hub's own fill, plain fillers only, now that the new cells stand.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# global_connect skips dont-touch cells (ODB-0383), as in the hub's final
# stage, so the marks are lifted around it.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend fixed_cells $inst
  }
}
foreach inst $fixed_cells {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $fixed_cells {
  $inst setDoNotTouch 1
}

write_db $::env(SILENT_BUILD)/final.odb
write_def $::env(SILENT_BUILD)/final.def
write_verilog $::env(SILENT_BUILD)/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SILENT_BUILD)/final.spef
read_spef $::env(SILENT_BUILD)/final.spef

# REPORTS
set ss [sta::find_scene ss]
puts [format "final: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [expr {[sta::worst_slack_scene $ss max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]]
set channel [open $reports/final_changed_slack.txt w]
foreach pin [get_pins -quiet {u_regs/irq_status\[3\]$_SDFF_PN0_/D u_regs/irq_enable\[3\]$_SDFFE_PN0P_/D u_regs/irq$_SDFF_PN0_/D u_regs/response_data\[3\]$_DFFE_PP_/D u_wavefront/g_input*.u_input/silent$_SDFFE_PP0P_/D}] {
  set line [format "%-60s setup %7.1f ps at SS" [get_full_name $pin] [get_property $pin slack_max]]
  puts $channel $line
  puts "final: $line"
}
close $channel
report_checks -path_delay max -to [get_pins {u_regs/irq_status\[3\]$_SDFF_PN0_/D}] -digits 1 > $reports/final_status_path.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/final_setup.txt
report_design_area

# MARKS FOR THE PICTURE
# The new cells, and the guides of the nets that the change routed.
set channel [open $reports/changed_marks.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match silent_irq_* $name] && ![string match {u_regs/irq_*\[3\]*} $name]} continue
  set box [$inst getBBox]
  puts $channel [format "cell %s %.3f %.3f %.3f %.3f" $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach net [$block getNets] {
  if {![string match silent_irq_* [$net getName]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $channel [format "wire %s %.3f %.3f %.3f %.3f" [$net getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $channel
