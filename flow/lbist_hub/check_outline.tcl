set platform $::env(FLOW_HOME)/platforms/asap7
set input $::env(HUB_CHECK_INPUT)

if {[file extension $input] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::env(HUB_SLICE_LEF)
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - 2.0) < 0.005}] [format "outline %.3f x %.3f um, ratio %.4f (2:1)" $die_width $die_height $ratio]

# SLICES
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lbist_slice"} {
    verdict 0 "u_slice$index is missing"
    continue
  }
  dict set slices $index $inst
  set wanted [expr {$index < 4 ? "R0" : "R180"}]
  verdict [expr {[$inst getOrient] eq $wanted}] "u_slice$index orientation [$inst getOrient] ($wanted)"
}
if {[dict size $slices] != 8} {
  puts "FAIL: [expr {8 - [dict size $slices]}] slices missing, no further checks"
  exit 1
}

proc box {index} {
  global slices
  return [[dict get $slices $index] getBBox]
}

# Rows: S0 to S3 west to east on one line in the top half, S4 to S7 east to west below them.
for {set column 0} {$column < 4} {incr column} {
  set upper [box $column]
  set lower [box [expr {7 - $column}]]
  verdict [expr {[$upper yMin] > [$lower yMax] && [um [$upper yMin]] > $die_height / 2}] \
    "u_slice$column is in the top row above u_slice[expr {7 - $column}]"
  verdict [expr {abs([$upper xMin] - [$lower xMin]) <= $dbu / 10}] \
    "u_slice$column and u_slice[expr {7 - $column}] share a column"
}
verdict [expr {[[box 0] yMin] == [[box 3] yMin] && [[box 1] yMin] == [[box 2] yMin] && [[box 0] yMin] == [[box 1] yMin]}] \
  "top row on one line"
verdict [expr {[[box 4] yMin] == [[box 7] yMin] && [[box 5] yMin] == [[box 6] yMin] && [[box 4] yMin] == [[box 5] yMin]}] \
  "bottom row on one line"

# CHANNELS
foreach {west east kind} {0 1 channel 1 2 corridor 2 3 channel 7 6 channel 6 5 corridor 5 4 channel} {
  set gap [um [expr {[[box $east] xMin] - [[box $west] xMax]}]]
  if {$kind eq "channel"} {
    verdict [expr {$gap > 0 && $gap <= 12.0}] [format "channel u_slice%d to u_slice%d: %.3f um (at most 12)" $west $east $gap]
  } else {
    verdict [expr {$gap >= 35.0 && $gap <= 45.0}] [format "corridor u_slice%d to u_slice%d: %.3f um (about 40)" $west $east $gap]
  }
}
set spine [um [expr {[[box 0] yMin] - [[box 7] yMax]}]]
verdict [expr {$spine >= 20.0}] [format "spine %.3f um (at least 20)" $spine]

# PIN SIDES
set corridor_west [um [[box 1] xMax]]
set corridor_east [um [[box 2] xMin]]
proc side_of {bterm} {
  global die_width die_height dbu
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  set shape [[lindex $pins 0] getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
  set distances [list [list north [expr {$die_height - $y}]] [list south $y] \
    [list west $x] [list east [expr {$die_width - $x}]]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}

set pin_failures {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {VDD*} $name] || [string match {VSS*} $name]} continue
  lassign [side_of $bterm] side x y
  set low ""
  set high ""
  if {[regexp {^link(\d)_} $name -> index]} {
    set wanted [expr {$index < 4 ? "north" : "south"}]
    set low [um [[box $index] xMin]]
    set high [um [[box $index] xMax]]
  } elseif {[regexp {^mesh_([ns])_} $name -> direction]} {
    set wanted [expr {$direction eq "n" ? "north" : "south"}]
    set low $corridor_west
    set high $corridor_east
  } elseif {[regexp {^wf_([nsew])_} $name -> direction]} {
    set wanted [dict get {n north s south e east w west} $direction]
    if {$direction in {n s}} {
      set low [expr {$corridor_west - 10.0}]
      set high [expr {$corridor_east + 10.0}]
    }
  } else {
    set wanted west
  }
  incr pin_count
  if {$side ne $wanted} {
    lappend pin_failures "$name on the $side edge, not $wanted"
  } elseif {$low ne "" && ($x < $low || $x > $high)} {
    lappend pin_failures [format "%s at x %.3f, outside %.3f to %.3f" $name $x $low $high]
  }
}
verdict [expr {![llength $pin_failures]}] "pin sides: [llength $pin_failures] of $pin_count ports misplaced"
foreach line [lrange $pin_failures 0 19] {
  puts "  $line"
}

set clock_port [$block findBTerm clk]
if {$clock_port ne "NULL"} {
  lassign [side_of $clock_port] side x y
  verdict [expr {$side eq "west" && abs($y - $die_height / 2) <= 2.0}] \
    [format "clk on the %s edge at y %.3f, centre %.3f" $side $y [expr {$die_height / 2}]]
}

if {$failures} {
  puts "outline check: $failures failed"
  exit 1
}
puts "outline check: all passed"
