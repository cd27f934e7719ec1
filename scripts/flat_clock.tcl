set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
if {$corner ni {ss ff tt}} {
  error "FLAT_CORNER must be ss, ff or tt, not $corner"
}
set started [clock seconds]

# TARGETS
# The specification's, in ps.
set insertion_limit 600.0
set skew_limit 100.0
set tap_spread_limit 15.0

# LIBRARIES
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

# CONSTRAINTS
# Functional mode, in which every clock gate passes edges. The tree is not
# marked as built while the SDC is read, because the port budgets play no
# part here and measuring their reference flat takes minutes.
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  foreach extra $::env(FLAT_EXTRA_SDC) {
    puts "extra constraints: $extra"
    read_sdc $extra
  }
}
set_propagated_clock [all_clocks]

# The targets are on the tree itself, so the OCV derates are taken off and
# every pin has one arrival. Their cost is in the flat timing run.
unset_timing_derate

# OpenSTA can crash on an arrival that is read before the first timing
# update, so one is forced here.
report_worst_slack -max

# CLOCK PINS
# Arrival of the rising clock edge at each pin, from the clk port. A pin that
# no clock reaches reads as infinite.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e20} {
    return ""
  }
  return $time
}

proc partition {name} {
  global slices
  if {[regexp {^([^/]+)/} $name -> head] && $head in $slices} {
    return $head
  }
  return top
}

# The scan lockup latches are clocked from the tree branch of the chain that
# they receive, on purpose, so they count for insertion but not for skew.
set registers [dict create]
set latches [dict create]
set macros [dict create]
set unclocked {}
foreach kind {registers latches} pins [list [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  foreach pin $pins {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set name [get_full_name $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked $name
      continue
    }
    dict lappend $kind [partition $name] [list $time $name]
  }
}

# Every clock pin of the register files and the log RAM is taken, since the
# Liberty view marks only one of the two register file clocks as a register
# clock.
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked $name
      continue
    }
    dict lappend macros [partition $name] [list $time $name]
  }
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $sorted]}] [llength $sorted]]
}

# TAPS
# The arrival at a slice clock pin is taken at the cells that the pin feeds
# inside the slice, since the hierarchical pin has no timing node of its own.
# Every copy has the same wire from the pin to those cells.
set taps [dict create]
foreach slice $slices {
  set loads [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"]
  if {![llength $loads]} {
    error "$slice/clk feeds no cell"
  }
  set times {}
  foreach load $loads {
    set time [arrival $load]
    if {$time eq ""} {
      error "no clock reaches [get_full_name $load]"
    }
    lappend times [list $time [get_full_name $load]]
  }
  dict set taps $slice [spread $times]
}

# SUMMARY
set failures {}
set lines {}
lappend lines [format "%-22s %6s %8s %8s %8s %8s %9s" group pins "tap ps" "min ps" "mean ps" "max ps" "internal"]
set all_flops {}
set all_pins {}
foreach part [concat top $slices] {
  set tap ""
  if {[dict exists $taps $part]} {
    set tap [lindex [dict get $taps $part] 0 0]
  }
  foreach kind {registers latches macros} {
    if {![dict exists [set $kind] $part]} continue
    set entries [dict get [set $kind] $part]
    lappend all_pins {*}$entries
    if {$kind eq "registers"} {
      lappend all_flops {*}$entries
    }
    lassign [spread $entries] first last mean count
    set internal [expr {$tap eq "" ? "" : [format %.1f [expr {$mean - $tap}]]}]
    lappend lines [format "%-22s %6d %8s %8.1f %8.1f %8.1f %9s" "$part $kind" $count \
      [expr {$tap eq "" ? "" : [format %.1f $tap]}] [lindex $first 0] $mean [lindex $last 0] $internal]
  }
}
lappend lines "internal: mean arrival less the tap"

if {[llength $unclocked]} {
  lappend lines "" "[llength $unclocked] clock pins reached by no clock, first [lindex $unclocked 0]"
  lappend failures "[llength $unclocked] clock pins reached by no clock"
}

# Insertion counts every clock pin, skew the flip-flops only.
lassign [spread $all_pins] first last
lappend lines "" [format "insertion %.1f ps at %s (limit %.0f)" [lindex $last 0] [lindex $last 1] $insertion_limit]
if {[lindex $last 0] > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over %.0f at %s" [lindex $last 0] $insertion_limit [lindex $last 1]]
}

lassign [spread $all_flops] first last
set skew [expr {[lindex $last 0] - [lindex $first 0]}]
lappend lines [format "skew among flip-flops %.1f ps, from %.1f at %s to %.1f at %s (limit %.0f)" \
  $skew [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1] $skew_limit]
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
}

set tap_times [lsort -real -index 0 [lmap slice $slices {list [lindex [dict get $taps $slice] 0 0] $slice}]]
set earliest [lindex $tap_times 0]
set latest [lindex $tap_times end]
set tap_spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
lappend lines [format "tap spread %.1f ps, earliest %s at %.1f, latest %s at %.1f (limit %.0f)" \
  $tap_spread [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] $tap_spread_limit]
if {$tap_spread > $tap_spread_limit} {
  lappend failures [format "tap spread %.1f ps over %.0f, latest %s" $tap_spread $tap_spread_limit [lindex $latest 1]]
}

set summary [open $out/summary.txt w]
puts $summary "flat clock, corner $corner, arrival of the rising clock edge from the clk port, derates off"
puts $summary "hub $::env(FLAT_HUB_NETLIST) with $::env(FLAT_HUB_SPEF)"
puts $summary "slice $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SLICE_SPEF) in [llength $slices] copies"
puts $summary ""
foreach line $lines {
  puts $summary $line
}
puts $summary ""
puts $summary "SPEF: $spef_warnings warnings (spef_warnings.txt)"
if {$spef_warnings} {
  lappend failures "$spef_warnings warnings reading SPEF"
}
set channel [open $out/annotation.txt]
foreach line [regexp -all -inline -line {^Found .*$} [read $channel]] {
  puts $summary "annotation: $line (annotation.txt)"
}
close $channel
puts $summary [format "run time %d s" [expr {[clock seconds] - $started}]]
foreach failure $failures {
  puts $summary "FAIL $failure"
}
puts $summary [expr {[llength $failures] ? "flat clock $corner: FAIL" : "flat clock $corner: PASS"}]
close $summary

# Every pin with its arrival, for a closer look.
set listing [open $out/arrivals.txt w]
foreach entry [lsort -real -index 0 $all_pins] {
  puts $listing [format "%8.1f %s" {*}$entry]
}
close $listing

set channel [open $out/summary.txt]
puts [read $channel]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
