set stage_input $::env(HUB_BUILD)/floorplan.odb
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails in the spine and corridor, M5 and M6 straps over the top's own rows, M7 between the slices,
# and M8 and M9 as the main grid over the whole die. The M9 straps are the hub's supply pins, where
# the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# The rows between the slices and the north and south die edges hold only the link port buffers.
# The regular M6 pitch can miss such a thin band, which leaves its M7 straps unconnected, so a band
# that no regular pair reaches gets one M6 pair of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_top [$block findInst u_slice0]
set slice_bottom [$block findInst u_slice7]
set pair [expr {2 * 0.288 + 0.096}]
set bands [list \
  [list [expr {[$core yMin] / double($dbu)}] [expr {[[$slice_bottom getBBox] yMin] / double($dbu) - 1.08}]] \
  [list [expr {[[$slice_top getBBox] yMax] / double($dbu) + 1.08}] [expr {[$core yMax] / double($dbu)}]]]
foreach band $bands {
  lassign $band low high
  if {$high - $low < $pair} {
    error [format "margin band %.3f to %.3f um is too thin for an M6 pair" $low $high]
  }
  set first [expr {[$core yMin] / double($dbu) + 1.504}]
  set below [expr {floor(($high - $pair - $first) / 4.32)}]
  if {$first + $below * 4.32 >= $low - 0.001} continue
  set offset [expr {($low + $high - $pair) / 2 - [$core yMin] / double($dbu)}]
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset $offset -number_of_straps 1
}

# M7 pairs stand only between the slices, one in each channel and two in the corridor. Over the
# slices their own grid carries M7, and M7 stubs over the thin edge bands would connect to nothing.
set m7_pair [expr {2 * 0.544 + 0.096}]
foreach {west east count} {u_slice0 u_slice1 1 u_slice1 u_slice2 2 u_slice2 u_slice3 1} {
  set low [expr {[[[$block findInst $west] getBBox] xMax] / double($dbu) + 1.08}]
  set high [expr {[[[$block findInst $east] getBBox] xMin] / double($dbu) - 1.08}]
  for {set index 1} {$index <= $count} {incr index} {
    set centre [expr {$low + ($high - $low) * $index / ($count + 1.0)}]
    set offset [expr {$centre - $m7_pair / 2 - [$core xMin] / double($dbu)}]
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset $offset -number_of_straps 1
  }
}

# M7 pairs on a 10.8 um pitch over the whole die as well. The slices' grids clear them over each
# slice and its halo, so they stand over the spine, the corridor and the edge bands. Without them
# the spine's M6 straps reached M8 only at the channel and corridor pairs: the second run's top
# drop was 17 to 21 mV along the whole western spine, up to 100 um from the nearest pair, against
# 1 to 3 mV in the eastern spine, which holds few cells (hub sign-off, ir, VDD.voltage.csv).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 7.4

# M8 and M9 carry no signals, so they are a dense mesh of the widest straps the rules allow (2 um),
# at 1.9 um in pairs on a 6 um pitch. The sizing is derived in the plan's power section: a bump's
# current spreads through this mesh, and at the second run's 1.6 um on 25 um the mesh alone took
# about 15 mV of the top's 15.75 mV.
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen puts the M6 to M7 cuts 34 nm apart, and the rules want 45, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The default M8 to M9 via array breaks the cut spacing. A 6 by 6 array at each crossing is plenty
# and keeps the cut count, and so the GDS and DRC time, down.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.3

# SLICE GRID
# Every slice ends its own grid on M5 straps, which are its supply pins. M6 straps cross them, and
# M7 straps carry the current up to the main grid.
# The halo is one row. At 1.08 um it cut the top's M5 straps short of the spine's last row rail
# under the north slices, so pdngen dropped all 176 of that rail's vias (PDN-0195) and the row
# read 20 mV in the third run's sign-off.
define_pdn_grid -name slice -macro -cells lbist_slice -voltage_domains CORE -halo {0.27 0.27 0.27 0.27}
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(HUB_BUILD)/pdn.odb
