source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice

# NETLIST
read_lefs
read_libraries {ss ff}
read_verilog $build/synth.v
link_design lbist_slice
set_repair_defaults
read_constraints constraints/lbist_slice.func.sdc

# SCAN FLOPS
swap_scan_flops scan_en

# CORE SIZE
# The core is the one frozen at RTL freeze, since the hub's outline and both
# die-area goals follow from it. Synthesis only moves the utilization, which
# must stay in the band that the frozen side allows at 52%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set side $core_side
set die_side [expr {$side + 2 * $core_margin}]
set synth_share [expr {($cell_area + $macro_area) / ($side * $side)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, synthesized %.1f%%" \
  $cell_area $macro_area $side $side $die_side $die_side [expr {100 * $synth_share}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Both banks stand on the spine edge with their pin edges facing each other
# across the updater, centred on the clock pin. The log RAM stands beside bank 1
# with its pins facing east.
set banks {}
set logs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] \
    $bank_master { lappend banks $inst } \
    $log_master { lappend logs $inst }
}
if {[llength $banks] != 2 || [llength $logs] != 1} {
  error "floorplan: expected two $bank_master and one $log_master, found [llength $banks] and [llength $logs]"
}

set site_width 0.054
set centre [expr {$die_side / 2}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank0_x [expr {round(($centre - $bank_gap / 2 - $bank_width) / $site_width) * $site_width}]
set bank1_x [expr {round(($centre + $bank_gap / 2) / $site_width) * $site_width}]
set log_x [expr {$bank1_x + $bank_width}]
set spine_y $core_margin

place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank0_x $spine_y] -orientation [lindex $bank_orient 0]
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank1_x $spine_y] -orientation [lindex $bank_orient 1]
place_macro -macro_name [[lindex $logs 0] getName] -location [list $log_x $spine_y] -orientation $log_orient
foreach inst [concat $banks $logs] {
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [$inst getOrigin] [$inst getOrient]"
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
# Link pins on the outer edge, transmit and receive of one wire side by side,
# bit 0 at the west end. The group select comes first, nearest the ring
# inputs: its registers load from a ring word, and at 0.909 ns the path from
# ring_in to a select at the east end missed by 14.7 ps once routed.
set link_pins {{link_group[0]} {link_group[1]} {link_group[2]}}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend link_pins "link_tx\[$bit\]" "link_rx\[$bit\]"
}
place_edge_pins $link_pins north 2.0 [expr {$die_side - 2.0}] $pin_layer_vertical

# Ring ports face each other across the channels in the middle band.
set ring_in {}
set ring_out {}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend ring_in "ring_in\[$bit\]"
  lappend ring_out "ring_out\[$bit\]"
}
set ring_span 9.6
place_edge_pins $ring_in west [expr {$centre - $ring_span / 2}] [expr {$centre + $ring_span / 2}] $pin_layer_horizontal
place_edge_pins $ring_out east [expr {$centre - $ring_span / 2}] [expr {$centre + $ring_span / 2}] $pin_layer_horizontal

# Spine pins between the banks, the clock at the centre of the edge.
set pitch 0.48
place_edge_pins clk south $centre $centre $pin_layer_vertical
place_edge_pins {rst_n scan_en test_mode} south [expr {$centre - 3 * $pitch}] [expr {$centre - 1 * $pitch}] $pin_layer_vertical
place_edge_pins {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} south [expr {$centre - 7 * $pitch}] [expr {$centre - 4 * $pitch}] $pin_layer_vertical
place_edge_pins {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} south [expr {$centre + 1 * $pitch}] [expr {$centre + 4 * $pitch}] $pin_layer_vertical

# CHECKS
check_macros
write_db $build/floorplan.odb
write_verilog $build/floorplan.v
