set platform $::env(FLOW_HOME)/platforms/asap7
source flow/lbist_slice/settings.tcl

# TARGETS
set slvt_limit 0.25
set hold_limit 0.10
set target_utilization 0.52
set channel_limit 12.0

proc input {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set slice_path [input SLICE_ODB]
set placed_path [input SLICE_PLACED_ODB]
set hub_path [input HUB_ODB]
set failures 0

proc verdict {name ok figure limit {note ""}} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-18s %-10s %-12s %s %s" $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}] $note]
}

proc percent {value} {
  return [format "%.2f%%" [expr {100.0 * $value}]]
}

# DATABASES
# Each level goes into a database of its own. A DEF needs the LEFs, read as
# the flow reads them: the kit, the three Vt libraries, and the register
# files for the slice or the slice abstract for the hub.
proc load_design {path macro_lefs} {
  global platform
  if {$path eq "" || ![file exists $path]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      odb::read_lef $db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

set register_file_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x28.lef]
set slice_lef [input HUB_SLICE_LEF]
if {$slice_lef eq ""} {
  set slice_lef build/lbist_slice/abstract/lbist_slice.lef
}
set slice [load_design $slice_path $register_file_lefs]
set placed [load_design $placed_path $register_file_lefs]
set hub [load_design $hub_path [list $slice_lef]]

# CELL COUNTS
# Cells are the standard cells that carry logic: macros, well taps, fillers
# and decaps are left out. Hold buffers are found by name. repair_timing -hold
# names its buffers hold<N>, the flow's own hold steps name theirs
# hold_<stage>_<N> (hold_grt_<N> after the slice's global route), and the
# hub's ECO names its hold buffers eco_hold_<N>, at any level of the
# hierarchy.
proc measure {block} {
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set figures {cells 0 slvt 0 cell_area 0.0 hold_area 0.0 used_area 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {$type ne "CORE_SPACER"} {
      dict set figures used_area [expr {[dict get $figures used_area] + $area}]
    }
    if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr figures slvt
    }
    if {[regexp {(^|/)(eco_hold_|hold(_[a-z]+_)?)\d+$} [$inst getName]]} {
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set figures core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]
  dict set figures core_side [expr {sqrt([dict get $figures core_area])}]
  return $figures
}

set levels {}
if {$slice ne ""} {
  dict set levels slice [measure $slice]
}
if {$hub ne ""} {
  dict set levels hub [measure $hub]
}

# The flat design is the hub's own cells and every copy of the slice.
set copies 0
if {$hub ne ""} {
  foreach inst [$hub getInsts] {
    if {[[$inst getMaster] getName] eq "lbist_slice"} {
      incr copies
    }
  }
}
if {[dict exists $levels slice] && [dict exists $levels hub]} {
  set flat {}
  foreach key {cells slvt cell_area hold_area} {
    dict set flat $key [expr {[dict get $levels hub $key] + $copies * [dict get $levels slice $key]}]
  }
  dict set levels flat $flat
}

# SLVT SHARE
foreach level {slice hub flat} {
  if {![dict exists $levels $level]} {
    verdict ${level}_slvt 0 missing <=25% "(no database)"
    continue
  }
  set cells [dict get $levels $level cells]
  set share [expr {$cells ? double([dict get $levels $level slvt]) / $cells : 1.0}]
  verdict ${level}_slvt [expr {$cells > 0 && $share <= $slvt_limit}] [percent $share] <=25% \
    "([dict get $levels $level slvt] of $cells cells)"
}

# HOLD BUFFER AREA
foreach level {slice hub flat} {
  if {![dict exists $levels $level]} {
    verdict ${level}_hold_area 0 missing <10% "(no database)"
    continue
  }
  set area [dict get $levels $level cell_area]
  set share [expr {$area > 0 ? [dict get $levels $level hold_area] / $area : 1.0}]
  verdict ${level}_hold_area [expr {$area > 0 && $share < $hold_limit}] [percent $share] <10% \
    [format "(%.1f of %.1f um2)" [dict get $levels $level hold_area] $area]
}

# SLICE UTILIZATION
# Counted as the placed floorplan check counts it: cells, taps and macros over
# the core, on the placed database, which is the one the requirements hold to
# the utilization target. The final figure, after the tree and repair, is
# printed beside it. The core side is on the outline grid, so the nearest
# outline to the target lies within half a grid step, and that half step is
# the tolerance.
if {![dict exists $levels slice]} {
  verdict slice_utilization 0 missing 52% "(no database)"
} else {
  set side [dict get $levels slice core_side]
  set step [expr {$target_utilization * ((($side + $outline_grid) / $side) ** 2 - 1)}]
  set low [expr {$target_utilization - $step / 2}]
  set high [expr {$target_utilization + $step / 2}]
  set final [expr {[dict get $levels slice used_area] / [dict get $levels slice core_area]}]
  set limit [format "%.1f-%.1f%%" [expr {100 * $low}] [expr {100 * $high}]]
  if {$placed eq ""} {
    verdict slice_utilization 0 missing $limit "(placed database missing, final [percent $final])"
  } else {
    set placed_figures [measure $placed]
    set placed_share [expr {[dict get $placed_figures used_area] / [dict get $placed_figures core_area]}]
    verdict slice_utilization [expr {$placed_share >= $low && $placed_share <= $high}] [percent $placed_share] $limit \
      "(placed; final after tree and repair [percent $final])"
  }
}

# FLOORPLAN TARGETS
# Outline, channels and pin sides are judged by the floorplan check of each
# level, run here on the given database, and only its verdict lines are read.
# A DEF is handed over as a database written from it, because the hub check
# reads the LVT library alone.
proc run_check {script input_variable block path} {
  if {[file extension $path] eq ".def"} {
    set path build/targets/[$block getName]_def.odb
    file mkdir [file dirname $path]
    odb::write_db [$block getDataBase] $path
  }
  set ::env($input_variable) $path
  catch {exec openroad -no_init -exit -threads 1 $script 2>@1} output
  return [split $output \n]
}

if {$hub eq ""} {
  foreach name {hub_outline hub_channels hub_pin_sides} limit {2:1 <=12um 0} {
    verdict $name 0 missing $limit "(no database)"
  }
} else {
  set lines [run_check flow/lbist_hub/check_outline.tcl HUB_CHECK_INPUT $hub $hub_path]

  set outline [lsearch -inline -regexp $lines {^(PASS|FAIL) outline }]
  if {[regexp {^(PASS|FAIL) outline ([0-9.]+ x [0-9.]+ um), ratio ([0-9.]+)} $outline -> result size ratio]} {
    verdict hub_outline [expr {$result eq "PASS"}] $ratio 2:1 "($size)"
  } else {
    verdict hub_outline 0 missing 2:1 "(outline check gave no figure)"
  }

  # Plain channels only: the corridor and the spine have their own sizes.
  set channels [lsearch -all -inline -regexp $lines {^(PASS|FAIL) channel }]
  set widest 0.0
  set channel_failures 0
  foreach line $channels {
    regexp {^(PASS|FAIL) channel .*: ([0-9.-]+) um} $line -> result width
    set widest [expr {max($widest, $width)}]
    if {$result ne "PASS" || $width > $channel_limit} {
      incr channel_failures
    }
  }
  if {[llength $channels] == 4} {
    verdict hub_channels [expr {!$channel_failures}] [format "%.3fum" $widest] <=12um "(widest of four)"
  } else {
    verdict hub_channels 0 missing <=12um "([llength $channels] of four channels measured)"
  }

  set sides [lsearch -inline -regexp $lines {^(PASS|FAIL) pin sides: }]
  set clock [lsearch -inline -regexp $lines {^(PASS|FAIL) clk on }]
  if {[regexp {^(PASS|FAIL) pin sides: (\d+) of (\d+)} $sides -> result misplaced ports] && $clock ne ""} {
    if {[string match FAIL* $clock]} {
      incr misplaced
    }
    verdict hub_pin_sides [expr {$result eq "PASS" && [string match PASS* $clock]}] $misplaced 0 \
      "(of $ports ports, clk included)"
  } else {
    verdict hub_pin_sides 0 missing 0 "(outline check gave no pin figure)"
  }
}

if {$slice eq ""} {
  verdict slice_pin_sides 0 missing 0 "(no database)"
} else {
  set lines [run_check scripts/check_floorplan.tcl CHECK_DESIGN $slice $slice_path]
  set placed_pins [lsearch -inline -regexp $lines {^ok: pins: }]
  set pin_failures [lsearch -all -inline -regexp $lines {^FAIL: pins: }]
  if {$placed_pins ne "" || [llength $pin_failures]} {
    verdict slice_pin_sides [expr {![llength $pin_failures]}] [llength $pin_failures] 0 "(faults in the slice pin check)"
    foreach line [lrange $pin_failures 0 9] {
      puts "  $line"
    }
  } else {
    verdict slice_pin_sides 0 missing 0 "(floorplan check gave no pin figure)"
  }
}

# VERDICT
if {$failures} {
  puts "check_targets: $failures failed"
  exit 1
}
puts "check_targets: passed"
