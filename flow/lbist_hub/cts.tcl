# SS alone: with FF loaded as well, the divided clock's latency mixes the two
# corners, and the AXI branch could not be balanced against the core
# registers. Hold is repaired afterwards with FF alone.
set corners ss
set stage_input $::env(HUB_BUILD)/place.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
source $::env(HUB_ROOT)/flow/lbist_hub/flow_mode.tcl
source $::env(HUB_ROOT)/flow/lbist_hub/clock_report.tcl
set reports $::env(HUB_BUILD)/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7

# H-TREE
source $::env(HUB_ROOT)/flow/lbist_hub/htree.tcl
foreach name $htree_net_names {
  set_dont_touch [get_nets $name]
}
set_dont_touch [get_cells htree_*]

# TOP TREE
# The top's registers and its one clock gate hang on htree_top_net, below the
# root. The gate's output must be listed, or its registers get no tree.
set top_tree_nets [list htree_top_net]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend top_tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: top tree on [join $top_tree_nets { }]"
clock_tree_synthesis -clk_nets $top_tree_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Inserts delay buffers ahead of an input pin of the tree until the mean
# arrival that the script gives reaches the target, at SS.
proc delay_until {name inst_name term_name measure target} {
  global block
  set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $term_name]
  set added 0
  while 1 {
    set mean [eval $measure]
    puts [format "cts: %s mean %.1f ps, target %.1f ps" $name $mean $target]
    if {$mean >= $target - 6.0 || $added >= 40} break
    set delay [odb::dbInst_create $block $delay_cell ${name}_delay_$added]
    set delay_net [tree_net ${name}_delay_$added]
    set upstream [$pin getNet]
    $pin disconnect
    drive $delay $upstream $delay_net
    $pin connect $delay_net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
  }
  puts "cts: $added delay buffers ahead of $inst_name/$term_name"
  return $added
}

# GATED BRANCH
# The tree builder does not balance the clock gate's branch against the
# registers' own tree, so whichever arrives earlier at SS is delayed to the
# other.
set gate [lindex [get_cells -hierarchical -filter "ref_name =~ ICG*"] 0]
set gate_name [get_full_name $gate]
set register_root [[[$block findNet htree_top_net_regs] getFirstOutput] getInst]
set core_mean [mean_top_arrival ss clk]
set gated_mean [mean_top_arrival ss axi_clk]
puts [format "cts: clk registers %.1f ps, axi_clk registers %.1f ps at SS" $core_mean $gated_mean]
unset_dont_touch [get_cells htree_top]
if {$gated_mean > $core_mean} {
  delay_until registers [$register_root getName] A {mean_top_arrival ss clk} $gated_mean
} else {
  delay_until gate $gate_name CLK {mean_top_arrival ss axi_clk} $core_mean
}

# TOP LATENCY
# The top's registers must be clocked with the slices' registers, at the tap
# arrival plus the slice's own insertion. Delay buffers go in ahead of
# htree_top until the top's mean register arrival at SS reaches that.
set slice_insertion [slice_insertion ss]
set target [expr {[mean_tap_arrival ss] + $slice_insertion}]
puts [format "cts: taps %.1f ps, slice insertion %.1f ps" [mean_tap_arrival ss] $slice_insertion]
unset_dont_touch [get_nets htree_root_net]
delay_until top htree_top A {mean_top_arrival ss} $target
set_dont_touch [get_cells htree_top]
set_dont_touch [get_nets htree_root_net]
foreach inst [$block getInsts] {
  if {[string match *_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]] || [string match *_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# PROPAGATED CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
source $::env(HUB_ROOT)/flow/lbist_hub/flow_mode.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_summary $reports/htree_cts_ss.txt cts

# SETUP REPAIR
unset_dont_use *_ASAP7_75t_SL
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 10 -repair_tns 100
set_dont_use *_ASAP7_75t_SL

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
set ss [sta::find_scene ss]
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [expr {[sta::worst_slack_scene $ss max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]]
report_clock_tree_summary $reports/clock_cts_ss.txt cts
report_port_registers $reports/ports_cts_ss.txt ss
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/cts_setup.txt

source $::env(HUB_ROOT)/flow/lbist_hub/critical_nets.tcl
write_critical_nets $reports/cts_tree_critical_nets.txt 50

write_db $::env(HUB_BUILD)/cts_tree.odb
