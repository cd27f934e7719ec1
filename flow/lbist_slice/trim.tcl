# SLEW TRIM ON THE ROUTED DATABASE
# A driver whose load pins read over 0.30 ns of slew at SS with the routed
# wires extracted, 6% inside the 0.32 ns limit, takes the SLVT cell of the
# same size. The cells of the three Vt flavours share their layout but for
# the implant, so nothing moves and no wire changes; only the GDS is new.
# In the third pass, an AOI211x1 in the picker drove two pins at 0.3211 ns
# (slice sign-off, electrical) after repair_design had kept a 20% margin:
# its own output edge, not the wire, made the slew.
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice
set reports $build/reports
file mkdir $reports

read_db $build/route.odb
read_libraries {ss ff}
set_repair_defaults
set ::clock_tree_built 1
read_constraints constraints/lbist_slice.func.sdc
source flow/lbist_slice/flow_mode.tcl

# ROUTED PARASITICS
# The route stage's SPEF: an extraction in this session would drop the
# router's patches from the database that it writes. The first trim did
# that, and the slice's LVS check found an M2 patch missing from the GDS.
foreach corner {ss ff} {
  read_spef -corner $corner $build/route.spef
}
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set hold_before [expr {[sta::worst_slack_scene $ff min] * 1e12}]
set setup_before [expr {[sta::worst_slack_scene $ss max] * 1e12}]

# DRIVERS OF SLOW PINS
set_max_transition 300 [current_design]
report_check_types -max_slew -violators > $reports/trim_slew.txt
set drivers {}
set channel [open $reports/trim_slew.txt r]
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
}
close $channel

set swapped 0
foreach {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
  set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$fast eq "NULL"} {
    error "no SLVT cell for $master at $name"
  }
  $inst swapMaster $fast
  puts "trim: $name $master -> [$fast getName]"
  incr swapped
}
puts "trim: $swapped drivers of pins over 0.30 ns at SS now SLVT"

# A faster driver must not cost hold: the stage fails rather than hand on
# a miss that it made.
set hold_after [expr {[sta::worst_slack_scene $ff min] * 1e12}]
set setup_after [expr {[sta::worst_slack_scene $ss max] * 1e12}]
puts [format "trim: setup WNS %.1f ps before, %.1f ps after at SS; hold WNS %.1f ps before, %.1f ps after at FF" \
  $setup_before $setup_after $hold_before $hold_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "the swap made a hold miss at FF"
}
write_db $build/trim.odb
