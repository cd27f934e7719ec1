# Silent-input interrupt: repair of the changed nets, one corner a session.
set corner $::env(SILENT_CORNER)
set corners $corner
set stage_input $::env(SILENT_REPAIR_INPUT)
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
source $::env(HUB_ROOT)/flow/common/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_FUNC_SDC)
source $::env(HUB_ROOT)/flow/lbist_hub/flow_mode.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(SILENT_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
set masters [instance_masters]

# A net's pins with their places and footprints. A swap between threshold
# flavours keeps the outline and the pins (the libraries' abstracts differ
# only in the implant), so its nets keep their wires, as in the hub's timing
# ECO.
proc footprint_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/$footprint"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [footprint_signatures]

# Every net is estimated from placement here, the routed ones too, which
# reads 40 to 60 ps later at the silent registers than their extraction.
estimate_parasitics -placement

# CHANGED CELLS AND ENDPOINTS
# The new cells, and the drivers of the existing nets that the edit gave new
# pins, may change size; nothing else does.
set changed_nets {}
set channel [open $reports/edit_nets.txt r]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed_nets $name 1
}
close $channel
set sizable {}
set endpoints {}
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "repair: no net $name"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      dict set sizable [$inst getName] $inst
    }
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
      dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match silent_irq_* [$inst getName]]} continue
  dict set sizable [$inst getName] $inst
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
      dict set endpoints "[$load getName]/[[$iterm getMTerm] getName]" $iterm
    }
  }
}
puts "repair: [dict size $sizable] cells may change size, [dict size $endpoints] register pins judged at [string toupper $corner]"

proc endpoint_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "repair: no timing pin $name"
  }
  return $pin
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc report_endpoints {file} {
  global endpoints
  set channel [open $file w]
  dict for {name iterm} $endpoints {
    set pin [endpoint_pin $iterm]
    puts $channel [format "%s %.1f %.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $channel
}

if {$corner eq "ss"} {
  # SETUP
  # A judged pin under 5 ps at SS gets the sizable cells of its worst path
  # swapped to SLVT, or one size up where they are SLVT already, slowest
  # stage first, one cell a path a round.
  set larger {x1 x2 x2 x3 x3 x4 x4 x6f}
  proc faster_master {master} {
    global larger
    if {[regexp {^(\w+?)(x[0-9p]+f?)_ASAP7_75t_(L|R)$} $master -> base size vt]} {
      return "${base}${size}_ASAP7_75t_SL"
    }
    if {[regexp {^(\w+?)(x[0-9p]+f?)_ASAP7_75t_SL$} $master -> base size]} {
      foreach candidate [list [string map {x1 x2} $size] [string map {x2 x3} $size] [string map {x2 x4} $size]] {
        if {$candidate ne $size && [[ord::get_db] findMaster "${base}${candidate}_ASAP7_75t_SL"] ne "NULL"} {
          return "${base}${candidate}_ASAP7_75t_SL"
        }
      }
    }
    return ""
  }
  set swaps 0
  for {set round 0} {$round < 8} {incr round} {
    set paths {}
    dict for {name iterm} $endpoints {
      set pin [endpoint_pin $iterm]
      if {[get_property $pin slack_max] >= 5} continue
      foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        lappend paths [list $name [get_property $pin slack_max] [[$path_end path] pins]]
      }
    }
    set chosen {}
    foreach path $paths {
      lassign $path name slack pins
      set stages {}
      set previous {}
      foreach pin $pins {
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && $previous ne ""} {
          lappend stages [list [[$iterm getInst] getName] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        set inst_name [lindex $stage 0]
        if {![dict exists $sizable $inst_name] || [dict exists $chosen $inst_name]} continue
        set inst [dict get $sizable $inst_name]
        set faster [faster_master [[$inst getMaster] getName]]
        if {$faster eq "" || [$db findMaster $faster] eq "NULL"} continue
        dict set chosen $inst_name [list $inst $faster $name $slack]
        break
      }
    }
    if {![dict size $chosen]} break
    dict for {inst_name swap} $chosen {
      lassign $swap inst faster name slack
      puts [format "repair: %s %s to %s on the path to %s (%.1f ps)" $inst_name [[$inst getMaster] getName] $faster $name $slack]
      $inst swapMaster [$db findMaster $faster]
      incr swaps
    }
    estimate_parasitics -placement
  }
  puts "repair: $swaps cells swapped for setup at SS"

  # BUFFERS
  # A judged pin still under 5 ps gets a strong buffer beside the driver of
  # the longest new net on its worst path (20 um or more, by the span of its
  # pins), one net a round. In the third
  # trial the AO222 that merges inputs 0 to 2 drove 66 um to the status
  # register's gate alone, with 112 ps of slew, and missed by 29 ps there.
  set buffered {}
  for {set round 0} {$round < 4} {incr round} {
    set worst {}
    dict for {name iterm} $endpoints {
      set pin [endpoint_pin $iterm]
      set slack [get_property $pin slack_max]
      if {$slack >= 5} continue
      foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        foreach path_pin [[$path_end path] pins] {
          set path_iterm [sta::sta_to_db_pin $path_pin]
          if {$path_iterm eq "NULL" || ![$path_iterm isOutputSignal]} continue
          set inst [$path_iterm getInst]
          if {![string match silent_irq_* [$inst getName]]} continue
          set net [$path_iterm getNet]
          if {[dict exists $buffered [$net getName]]} continue
          set load [ord::dbu_to_microns [net_span $net]]
          if {$load < 20} continue
          if {![llength $worst] || $load > [lindex $worst 0]} {
            set worst [list $load $inst $net $name $slack]
          }
        }
      }
    }
    if {![llength $worst]} break
    lassign $worst load driver net name slack
    set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] silent_irq_drive_$round]
    set output [odb::dbNet_create $block silent_irq_drive_net_$round]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set buffered [$net getName] 1
    dict set buffered [$output getName] 1
    puts [format "repair: %s drives %s (%.1f um) on the path to %s (%.1f ps)" [$buffer getName] [$net getName] $load $name $slack]
    estimate_parasitics -placement
  }
  puts "repair: [expr {[dict size $buffered] / 2}] buffers for setup at SS"

  # PATH CELLS TO SLVT
  # A judged pin still under 5 ps gets the LVT logic cells of its worst path
  # swapped to SLVT, slowest first, one a path a round, by the hub's timing
  # ECO's rule: flops, latches, clock gates, the tree's fixed cells and the
  # cells that the timing ECO found on hold paths under 20 ps at FF keep
  # their threshold, and the outline and pins stay, so no net is routed
  # again. These cells drive nets that the change did not touch. In the
  # fourth trial the mark of input 1 reached the status register 5.9 ps late
  # after the sizes and the buffer, with 150 ps of LVT logic ahead of it
  # inside lbist_wf_input.
  set hold_cells {}
  set channel [open $::env(HUB_BUILD)/reports/eco_hold_critical_cells.txt r]
  foreach name [split [string trim [read $channel]] \n] {
    dict set hold_cells $name 1
  }
  close $channel
  set path_swaps 0
  for {set round 0} {$round < 8} {incr round} {
    set chosen {}
    dict for {name iterm} $endpoints {
      set pin [endpoint_pin $iterm]
      set slack [get_property $pin slack_max]
      if {$slack >= 5} continue
      foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        set stages {}
        set previous {}
        foreach path_pin [[$path_end path] pins] {
          set arrival [expr {max([get_property $path_pin arrival_max_rise], [get_property $path_pin arrival_max_fall])}]
          set path_iterm [sta::sta_to_db_pin $path_pin]
          if {$path_iterm ne "NULL" && [$path_iterm isOutputSignal] && $previous ne ""} {
            lappend stages [list [$path_iterm getInst] [expr {$arrival - $previous}]]
          }
          set previous $arrival
        }
        foreach stage [lsort -real -decreasing -index 1 $stages] {
          set inst [lindex $stage 0]
          if {[$inst isDoNotTouch] || [dict exists $hold_cells [$inst getName]] || [dict exists $chosen [$inst getName]]} continue
          if {![regexp {^(\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
          if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} continue
          set faster [$db findMaster ${base}_ASAP7_75t_SL]
          if {$faster eq "NULL"} continue
          dict set chosen [$inst getName] [list $inst $faster $name $slack]
          break
        }
      }
    }
    if {![dict size $chosen]} break
    dict for {inst_name swap} $chosen {
      lassign $swap inst faster name slack
      puts [format "repair: %s %s to %s on the path to %s (%.1f ps)" $inst_name [[$inst getMaster] getName] [$faster getName] $name $slack]
      $inst swapMaster $faster
      incr path_swaps
    }
    estimate_parasitics -placement
  }
  puts "repair: $path_swaps cells of the paths swapped to SLVT at SS"

  # SLEW
  # A new or changed net over 0.30 ns at SS gets a driver one size up.
  set resized 0
  foreach pass {1 2 3} {
    set changed 0
    dict for {inst_name inst} $sizable {
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set pin [endpoint_pin $output]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set load [endpoint_pin $iterm]
          set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        }
      }
      if {$slew <= 300} continue
      set faster [faster_master [[$inst getMaster] getName]]
      if {$faster eq ""} {
        error "repair: $inst_name has [format %.0f $slew] ps of slew and no larger size"
      }
      puts [format "repair: %s %s to %s for %.0f ps of slew" $inst_name [[$inst getMaster] getName] $faster $slew]
      $inst swapMaster [$db findMaster $faster]
      incr changed
      incr resized
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
  puts "repair: $resized drivers sized up for slew over 0.30 ns at SS"
  report_endpoints $reports/repair_ss_slack.txt
} else {
  # HOLD
  # A judged pin under 6 ps at FF gets an RVT buffer at the pin, as in the
  # hub's timing ECO, but only where its setup slack at SS, from the setup
  # session, covers the buffer and 20 ps more (50 ps).
  set setup {}
  set channel [open $reports/repair_ss_slack.txt r]
  foreach line [split [string trim [read $channel]] \n] {
    dict set setup [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set hold_pins {}
  dict for {name iterm} $endpoints {
    set slack [get_property [endpoint_pin $iterm] slack_min]
    if {$slack >= 6} continue
    if {![dict exists $setup $name]} {
      error "repair: no setup slack for $name"
    }
    if {[dict get $setup $name] < 50} {
      puts [format "repair: %s has %.1f ps of hold at FF but only %.1f ps of setup at SS, no buffer" $name $slack [dict get $setup $name]]
      continue
    }
    lappend hold_pins $name $iterm
  }
  set buffers 0
  foreach {name iterm} $hold_pins {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] silent_irq_hold_$buffers]
    set output [odb::dbNet_create $block silent_irq_hold_net_$buffers]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "repair: hold buffer at $name"
    incr buffers
  }
  puts "repair: $buffers hold buffers at register pins under 6 ps at FF"
  estimate_parasitics -placement
  report_endpoints $reports/repair_ff_slack.txt
}

# PLACEMENT AND GUIDES
# Only the new and resized cells move.
lock_unchanged $masters
detailed_placement
unlock_all
check_placement -verbose
set touched 0
dict for {name pins} [footprint_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $reports/repair_${corner}_congestion.rpt
puts "repair: $touched nets routed again at [string toupper $corner]"
write_db $::env(SILENT_REPAIR_OUTPUT)
