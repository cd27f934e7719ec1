# Static drop of the top grid for planning, ahead of sign-off's own analysis.
# Each slice draws its sign-off power and the top's own power is spread over
# its cells by area, which overstates large buffers but needs no activity.
set corners tt
set stage_input $::env(HUB_IR_DB)
set stage_sdc $::env(HUB_FUNC_SDC)
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set output $::env(HUB_IR_OUTPUT)
file mkdir $output

# LAYER RESISTANCE
# Ohms a square and a cut, from the kit's setRC.tcl at minimum width. M8 and
# M9 have none in the kit, and take M7's.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# POWER
set slice_watts [expr {$::env(HUB_IR_SLICE_MW) * 1e-3}]
set top_watts [expr {$::env(HUB_IR_TOP_MW) * 1e-3}]
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lbist_slice" || [$master getType] ne "CORE"} continue
  set top_area [expr {$top_area + [$master getWidth] * [$master getHeight]}]
}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lbist_slice"} {
    set watts $slice_watts
  } elseif {[$master getType] ne "CORE"} {
    set watts 0.0
  } else {
    set watts [expr {$top_watts * [$master getWidth] * [$master getHeight] / $top_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
puts [format "ir: %.2f mW in all, %.2f mW a slice" [expr {$total * 1e3}] [expr {$slice_watts * 1e3}]]

# BUMPS
# One bump every 50 um on each rail, checkerboarded, on the nearest M9 strap
# of its rail, as scripts/bump_sources.tcl gives sign-off.
set die [$block getDieArea]
foreach {name start} {VDD 25.0 VSS 50.0} {
  set net [$block findNet $name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set half [expr {int(0.8 * $dbu)}]
  set bumps 0
  for {set x $start} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + 50}]} {
    for {set y $start} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + 50}]} {
      set best ""
      set best_distance 1e12
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set px [expr {min(max(int($x * $dbu), $x0 + $half), $x1 - $half)}]
        set py [expr {min(max(int($y * $dbu), $y0 + $half), $y1 - $half)}]
        set distance [expr {hypot($px - $x * $dbu, $py - $y * $dbu)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $px $py]
        }
      }
      lassign $best px py
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
      incr bumps
    }
  }
  $pin setPlacementStatus FIRM
  puts "ir: $name fed from $bumps bumps"
}

# ANALYSIS
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $output/$name.voltage.csv
}

# SUMMARY
# Drop in mV: worst overall, and at each slice's node.
foreach name {VDD VSS} {
  set channel [open $output/$name.voltage.csv r]
  gets $channel
  set worst 0.0
  set where ""
  set slices {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$name eq "VDD" ? ($supply - $volts) * 1e3 : $volts * 1e3}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at $x, $y"
    }
    if {[string match u_slice* $inst]} {
      lappend slices [format "%s %.1f" $inst $drop]
    }
  }
  close $channel
  puts [format "ir: %s worst %.1f mV (%.2f%%) at %s" $name $worst [expr {$worst / $supply / 10}] $where]
  puts "ir: $name slices [join [lsort $slices] {, }]"
}
