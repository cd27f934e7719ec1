# Lists the routed hub's hold misses for the ECO, with FF alone loaded: with
# SS loaded too, the divided clock's latency mixes the corners, and the third
# run's trial read 151 endpoints under 6 ps where sign-off read one.
set corners ff
set stage_input $::env(HUB_BUILD)/route.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
source $::env(HUB_ROOT)/flow/lbist_hub/flow_mode.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HUB_BUILD)/route.spef

# CANDIDATES
# Register data pins under 6 ps of hold (ps in the file), which covers the difference to
# sign-off's own extraction.
# The wavefront inputs' first registers are held to 12 ps. The third full
# run's flat timing read -3.4 ps at FF from wf_s_in_data[0] where the hub
# alone read +6.3 ps, since only the flat run sees the slices' own arrivals
# on the other side of the port budget. The hold stage keeps 25 ps there
# before routing. Holding 25 ps here as well put 50 buffers among those
# registers in the fourth run, all at 15.5 to 24.9 ps, and the router left
# 72 shorts around them.
set channel [open $::env(HUB_BUILD)/reports/eco_hold_candidates.txt w]
set count 0
set listed {}
# Each search frees the path ends of the one before, so each list is read out
# before the next search runs.
set wave_inputs [get_ports {wf_*_in_data* wf_*_in_first wf_*_in_last wf_*_in_valid wf_*_out_ready}]
foreach search {all wave} {
  if {$search eq "all"} {
    set path_ends [find_timing_paths -path_delay min -slack_max 6 -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set path_ends [find_timing_paths -from $wave_inputs -path_delay min -slack_max 12 -group_path_count 10000 \
                     -endpoint_path_count 1]
  }
  foreach path_end $path_ends {
    set pin [$path_end pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    if {[dict exists $listed [get_full_name $pin]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ni {D SI}} continue
    puts $channel [format "%s %.2f" [get_full_name $pin] [get_property $path_end slack]]
    dict set listed [get_full_name $pin] 1
    incr count
  }
}
close $channel
puts "eco: $count register pins under 6 ps of hold at FF, or 12 ps behind a wavefront input"

# CELLS ON SHORT PATHS
# The cells on each register pin's or output's worst hold path under 20 ps
# at FF. The ECO's setup repair, which runs at SS alone, makes cells faster
# by a change of threshold voltage and leaves these alone, so that a setup
# fix cannot open a hold miss that only FF would show.
set cells {}
foreach path_end [find_timing_paths -path_delay min -slack_max 20 -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set channel [open $::env(HUB_BUILD)/reports/eco_hold_critical_cells.txt w]
puts $channel [join [dict keys $cells] \n]
close $channel
puts "eco: [dict size $cells] cells on hold paths under 20 ps at FF, kept at their threshold voltage"
