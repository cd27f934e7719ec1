# SS alone for the reports, since the divided clock's latency mixes corners
# in a session with both. Sign-off times FF in a session of its own.
set corners ss
set stage_input $::env(HUB_BUILD)/$::env(HUB_FINAL_FROM).odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(HUB_ROOT)/flow/lbist_hub/clock_report.tcl
set reports $::env(HUB_BUILD)/reports

# FILL
# Plain fillers only. Decap cells put in after routing can break spacing to
# the wires already there.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# The tree's placed buffers, taps and lockup latches are dont-touch, and
# global_connect skips such cells (ODB-0383), which left their supply pins
# on no net. The marks are lifted around it.
set fixed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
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

write_db $::env(HUB_BUILD)/final.odb
write_def $::env(HUB_BUILD)/final.def
write_verilog $::env(HUB_BUILD)/final.v

# EXTRACTION
# The kit has one set of rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HUB_BUILD)/final.spef
read_spef $::env(HUB_BUILD)/final.spef

# REPORTS
set ss [sta::find_scene ss]
puts [format "final: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [expr {[sta::worst_slack_scene $ss max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]]
report_clock_tree_summary $reports/htree_final_ss.txt final
report_port_registers $reports/ports_final_ss.txt ss
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/final_setup.txt
report_design_area
