set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)/$level
set corner ss
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
}
set tag [string toupper $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0

# Runs one step, and counts it as failed on an error or on any warning that
# it prints. The final netlists hold fillers and tap cells, which have no
# timing view, so only those may be left as black boxes.
proc step {name script} {
  global failures
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [string trim [sta::redirect_string_end]]
  if {$log ne ""} {
    puts $log
  }
  set physical {^Warning 198: .* module (FILLER|TAPCELL)\S*_ASAP7_75t_(L|R|SL) not found\. Creating black box}
  set warnings [expr {[regexp -all -line {^Warning} $log] - [regexp -all -line $physical $log]}]
  if {$failed || $warnings} {
    puts "FAIL $name: [expr {$failed ? $message : "$warnings warnings"}]"
    incr failures
    return 0
  }
  puts "read $name"
  return 1
}

proc view {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  if {[file size $path] == 0} {
    error "$path is empty"
  }
  return $path
}

# LIBRARIES
# The kit's cells draw the timing-group warning that the platform suppresses
# in the flow (1212).
suppress_msg 1212
step "kit libraries" {
  foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
if {$level eq "lbist_hub"} {
  step "slice view lbist_slice_$corner.lib" {
    read_liberty [view $::env(HANDOFF_DIR)/lbist_slice/lbist_slice_$corner.lib]
  }
} else {
  step "macro views" {
    foreach macro {fakeregfile_128x64 fakeram7_64x28} {
      read_liberty $nldm/$macro.lib
    }
  }
}

# NETLIST, SPEF AND SDC
set linked [step "netlist $level.v" {
  read_verilog [view $views/$level.v]
  link_design $level
}]
if {$linked} {
  # A SPEF that reads but covers few nets leaves the rest without
  # parasitics, so they are counted.
  if {[step "parasitics $level.spef" {read_spef [view $views/$level.spef]}]} {
    sta::with_output_to_variable text {report_parasitic_annotation}
    set nets [llength [get_nets -hierarchical *]]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
      set unannotated $nets
    }
    puts "spef: $unannotated of $nets nets without parasitics"
    if {$unannotated > 0.01 * $nets} {
      puts "FAIL parasitics: $unannotated drivers unannotated"
      incr failures
    }
  }
  set constrained [step "constraints $level.$mode.sdc" {
    read_sdc [view $views/$level.$mode.sdc]
  }]
  if {$constrained} {
    foreach side {max min} {
      sta::with_output_to_variable text "report_checks -path_delay $side -digits 1"
      puts $text
      if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        puts "FAIL report_checks -path_delay $side: no path"
        incr failures
      }
    }
  }
}

# OWN TIMING VIEWS
# Read after the link, so that the netlist's module stays the top. Each view
# must hold the level's cell with the netlist's ports.
if {$mode eq "func"} {
  foreach view_corner {ss tt ff} {
    set path $views/${level}_$view_corner.lib
    if {[step "timing view ${level}_$view_corner.lib" [list read_liberty [view $path]]]} {
      set pins [llength [get_lib_pins -quiet ${level}_$view_corner/$level/*]]
      set missing {}
      if {$linked} {
        foreach port [get_ports *] {
          set name [get_full_name $port]
          if {![llength [get_lib_pins -quiet ${level}_$view_corner/$level/$name]]} {
            lappend missing $name
          }
        }
      }
      puts "${level}_$view_corner: $pins pins, [llength $missing] netlist ports without a pin"
      if {$pins == 0 || [llength $missing]} {
        puts "FAIL ${level}_$view_corner.lib: no cell $level, or no pin for [lrange $missing 0 4]"
        incr failures
      }
    }
  }
}

if {$failures} {
  puts "handoff-check $level $mode $corner: FAIL, $failures faults"
  exit 1
}
puts "handoff-check $level $mode $corner: pass"
