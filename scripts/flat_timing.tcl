set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
if {$corner ni {ss ff tt}} {
  error "FLAT_CORNER must be ss, ff or tt, not $corner"
}
set started [clock seconds]

# LIBRARIES
# One corner a session. With both loaded, the generated axi_clk takes the slow
# corner's latency up to the divider at the fast corner too.
suppress_msg 1212 1111 1140
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
# The flow keeps copies of the macros' views for ss and ff; at tt the kit's
# own views, which are typical, are read.
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  if {$corner eq "tt"} {
    read_liberty $nldm/$macro.lib
  } else {
    read_liberty $::env(FLAT_VIEWS)/$corner/$macro.lib
  }
}

# NETLISTS
# The hub netlist names lbist_slice as a cell, so the slice netlist read
# ahead of it takes the place of the abstract.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_HUB_NETLIST)
link_design lbist_hub
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lbist_slice" *] {get_full_name $cell}]]
if {![llength $slices]} {
  error "no lbist_slice instance in the hub netlist"
}

# PARASITICS
# The reader only warns where it can't place a node or pin, and such a net is
# then timed without part of its wiring. A net named like an instance does
# that to every internal node (htree_root:2 is read as a pin of htree_root).
sta::redirect_string_begin
set read_error [catch {
  read_spef $::env(FLAT_HUB_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
} message]
set spef_log [sta::redirect_string_end]
set channel [open $out/spef_warnings.txt w]
puts -nonewline $channel $spef_log
close $channel
if {$read_error} {
  error $message
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set loaded [clock seconds]

# CONSTRAINTS
# The port budgets in the SDC count from the mean register arrival, which
# needs the tree marked as built before the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  foreach extra $::env(FLAT_EXTRA_SDC) {
    puts "extra constraints: $extra"
    read_sdc $extra
  }
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every register behind a clock gate unclocked in shift (21,080
# endpoints flat). Both test pins are left free instead, as in the slice
# flow, so the functional and shift paths are timed together at the shift
# period. That can only add paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
check_setup -verbose > $out/check_setup.txt
set channel [open $out/check_setup.txt]
set constrained_issues [regexp -all -line {^(Warning|Error)} [read $channel]]
close $channel

# CROSSINGS
# The boundary of a slice is every pin but its clock. The ring runs from the
# head in the top through the slices in order and back to the tail, and each
# hop is timed through the pins of its receiving side.
set crossings {}
foreach slice $slices {
  lappend crossings [list "boundary $slice" [get_pins -filter "name != clk" $slice/*]]
}
lappend crossings [list "ring head -> [lindex $slices 0]" [get_pins "[lindex $slices 0]/ring_in[*]"]]
foreach from [lrange $slices 0 end-1] to [lrange $slices 1 end] {
  lappend crossings [list "ring $from -> $to" [get_pins "$to/ring_in[*]"]]
}
lappend crossings [list "ring [lindex $slices end] -> tail" [get_pins "[lindex $slices end]/ring_out[*]"]]

proc partition {name} {
  global slices
  if {[regexp {^([^/]+)/} $name -> head] && $head in $slices} {
    return $head
  }
  return top
}

# Path ends are freed by the next path search, so each is copied out at once:
# slack, start, end and the endpoint pin.
proc path_facts {path_end} {
  set endpoint [get_property $path_end endpoint]
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name $endpoint] $endpoint]
}

proc add_row {check name label facts args} {
  global lines failures out
  if {$facts eq ""} {
    lappend lines [format "  %-28s %10s  %s" $label "-" "no path"]
    lappend failures "$name $label: no timed path"
    return
  }
  lassign $facts slack start end endpoint
  lappend lines [format "  %-28s %10.1f  %s -> %s" $label $slack $start $end]
  if {$label ne "all" && $slack < 0} {
    lappend failures [format "%s %s: %.1f ps" $name $label $slack]
  }
  set report [open $out/${name}_paths.txt a]
  puts $report "\n# $label"
  close $report
  report_checks -path_delay $check {*}$args -to $endpoint -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out/${name}_paths.txt
}

# WORST PATHS
# The top and slice rows take every endpoint once, with its worst path, filed
# under the partition that holds both ends. The boundary and ring rows are
# searched through the slice pins, so they also find a crossing path that a
# worse path to the same endpoint hides from the first count.
set failures {}
set lines {}
foreach check {max min} name {setup hold} {
  close [open $out/${name}_paths.txt w]
  lappend lines "" "$name at $corner" [format "  %-28s %10s  %s" group "slack ps" "start -> end"]

  set worst [dict create]
  set failing 0
  set negative 0.0
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    set facts [path_facts $path_end]
    set slack [lindex $facts 0]
    if {$slack < 0} {
      incr failing
      set negative [expr {$negative + $slack}]
    }
    set keys all
    set from [partition [lindex $facts 1]]
    if {$from eq [partition [lindex $facts 2]]} {
      lappend keys $from
    }
    foreach key $keys {
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key $facts
      }
    }
  }
  foreach key [concat all top $slices] {
    add_row $check $name $key [expr {[dict exists $worst $key] ? [dict get $worst $key] : ""}]
  }

  foreach crossing $crossings {
    lassign $crossing label pins
    set facts ""
    foreach path_end [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -endpoint_path_count 1] {
      if {$facts eq "" || [get_property $path_end slack] < [lindex $facts 0]} {
        set facts [path_facts $path_end]
      }
    }
    add_row $check $name $label $facts -through $pins
  }
  lappend lines [format "  %d failing endpoints, total negative slack %.1f ps" $failing $negative]
}

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "flat timing, mode $mode, corner $corner"
puts $summary "hub $::env(FLAT_HUB_NETLIST) with $::env(FLAT_HUB_SPEF)"
puts $summary "slice $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SLICE_SPEF) in [llength $slices] copies"
puts $summary "constraints $::env(FLAT_SDC), clocks propagated"
foreach line $lines {
  puts $summary $line
}
puts $summary ""
puts $summary "check_setup: $constrained_issues warnings (check_setup.txt)"
if {$constrained_issues} {
  lappend failures "check_setup: $constrained_issues warnings"
}
puts $summary "SPEF: $spef_warnings warnings (spef_warnings.txt)"
if {$spef_warnings} {
  lappend failures "$spef_warnings warnings reading SPEF"
}
set channel [open $out/annotation.txt]
foreach line [regexp -all -inline -line {^Found .*$} [read $channel]] {
  puts $summary "annotation: $line (annotation.txt)"
}
close $channel
puts $summary [format "run time %d s (%d s to load)" [expr {[clock seconds] - $started}] [expr {$loaded - $started}]]
foreach failure $failures {
  puts $summary "FAIL $failure"
}
puts $summary [expr {[llength $failures] ? "flat timing $mode $corner: FAIL" : "flat timing $mode $corner: PASS"}]
close $summary

set channel [open $out/summary.txt]
puts [read $channel]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
