source flow/common/libraries.tcl
source flow/common/checks.tcl

set build build/lbist_slice
set out $build/abstract
if {[info exists ::env(SLICE_ABSTRACT_FROM)]} {
  set build $::env(SLICE_ABSTRACT_FROM)
  set out $::env(SLICE_ABSTRACT_OUT)
  set macro_views $::env(SLICE_MACRO_VIEWS)
}
file mkdir $out
set corner $::env(SLICE_CORNER)
set view $out/lbist_slice_$corner.lib

# MACRO VIEWS AT TT
# The slice flow keeps copies of the kit's typical macro views for ss and ff
# only, so tt reads a copy of the kit's own here.
if {$corner eq "tt"} {
  set macro_views $out/views
  if {[info exists ::env(SLICE_TT_VIEWS)]} {
    set macro_views $::env(SLICE_TT_VIEWS)
  }
  file mkdir $macro_views/tt
  foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    file copy -force $platform/lib/NLDM/$macro.lib $macro_views/tt/$macro.lib
  }
}

# The views come from the routed slice with its extracted parasitics once it
# exists. An earlier stage serves the top's placement and tree, with
# estimated wires, and its views are marked as estimates in the records.
set source $::env(SLICE_ABSTRACT_SOURCE)
read_db $build/$source.odb
read_libraries [list $corner]
set_repair_defaults

# Without port drivers: write_timing_model would count the clock port's
# driver into every arc.
set ::abstract_view 1
set ::clock_tree_built [expr {$source ne "place"}]
read_constraints constraints/lbist_slice.func.sdc
if {$source eq "final"} {
  read_spef $build/final.spef
} elseif {$source eq "place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# MEAN INSERTION
# The top balances its own registers to the tap arrival plus this figure.
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set insertion [expr {$sum / $count}]
set file [open $out/insertion_$corner.txt w]
puts $file [format %.1f $insertion]
close $file
puts [format "mean register insertion at %s: %.1f ps over %d clock pins" $corner $insertion $count]

write_timing_model -library_name lbist_slice_$corner -cell_name lbist_slice $view
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/lbist_slice.lef
}

# CLOCK TREE PATH
# The placed slice has no clock tree, so its arcs are timed from an ideal
# clock, yet the model records the unbuffered clock net as a clock tree path.
# OpenSTA at the top takes that path off every arc while the top's clocks are
# ideal, and outputs then change long before the edge. The path is set to 0,
# which matches the arcs, until the views come from a slice with its tree.
# With the tree built, the path is the real insertion, which the arcs leave
# out and the top adds back with propagated clocks, so it stays.
if {$source eq "place"} {
  set file [open $view r]
  set text [read $file]
  close $file
  set pattern {(timing_type : (min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")([-0-9.]+)("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")([-0-9.]+)}
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] != 12} {
    error "$view: expected a min and a max clock tree path on clk, found [expr {[llength $found] / 6}]"
  }
  foreach {match prefix kind rise middle fall} $found {
    puts [format "%s clock tree path as written: rise %.1f ps, fall %.1f ps, now 0" $kind $rise $fall]
  }
  regsub -all $pattern $text {\10.00000\40.00000} text
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}

set file [open $view r]
set text [read $file]
close $file
set clock_load [regexp -inline {pin\("clk"\) \{\s+direction : input;\s+clock : true;\s+capacitance : ([0-9.]+)} $text]
puts [format "clk pin capacitance %.1f fF" [lindex $clock_load 1]]
