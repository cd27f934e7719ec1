# Compares the hub view's clock tree path with the clock arrivals it stands for.
set corners [list ss]
set stage_input $::env(HUB_BUILD)/final.odb
set stage_sdc ""
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
read_spef $::env(HUB_BUILD)/final.spef

# UNDERATED ARRIVALS
# write_timing_model writes the path without the derates, so they are set to 1 here.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay

proc extremes {pins} {
  set latest ""
  set earliest ""
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
  }
  return [list $earliest $latest]
}

set slice_pins [get_pins u_slice*/clk]
set register_pins [all_registers -clock_pins]
foreach {name pins} [list "slice clk pins" $slice_pins "top clock pins" $register_pins] {
  lassign [extremes $pins] earliest latest
  puts [format "%-15s %5d  earliest %.2f ps at %s, latest %.2f ps at %s" $name [llength $pins] \
    {*}$earliest {*}$latest]
}

# VIEW
set view $::env(HUB_VIEW)
set file [open $view r]
set text [read $file]
close $file
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"} $kind]
  if {![regexp $pattern $text match value]} {
    error "$view: no ${kind}_clock_tree_path"
  }
  puts [format "view %s clock tree path, rise: %.2f ps" $kind $value]
}
