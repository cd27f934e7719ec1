set stage_input $::env(HUB_NETLIST)
source $::env(HUB_ROOT)/flow/lbist_hub/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE FROM THE SLICE
set slice_master [[ord::get_db] findMaster lbist_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set channel 10.0
set corridor 40.0
set margin 4.0

# The width is rounded up to two placement sites, so the 2:1 height is on the site grid too.
set site_width 0.054
set die_width [expr {4 * $slice_width + 2 * $channel + $corridor + 2 * $margin}]
set die_width [expr {ceil($die_width / (2 * $site_width)) * 2 * $site_width}]
set die_height [expr {$die_width / 2}]
set spine [expr {$die_height - 2 * $slice_height - 2 * $margin}]
puts [format "slice %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
  $slice_width $slice_height $die_width $die_height $spine]
if {$spine < 20.0} {
  error "spine of [format %.1f $spine] um is too narrow for the top logic and the clock trunk"
}

set core_inset 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl
remove_buffers

# SLICES
# Top row west to east in R0, bottom row east to west in R180, so that the link pins face the outer
# edges, the spine edges face each other and the ring runs S0 to S7 without crossing itself.
set column_x [list $margin \
  [expr {$margin + $slice_width + $channel}] \
  [expr {$margin + 2 * $slice_width + $channel + $corridor}] \
  [expr {$margin + 3 * $slice_width + 2 * $channel + $corridor}]]
set top_y [expr {$die_height - $margin - $slice_height}]
set bottom_y $margin
for {set column 0} {$column < 4} {incr column} {
  place_macro -macro_name u_slice$column -orientation R0 \
    -location [list [lindex $column_x $column] $top_y]
  place_macro -macro_name u_slice[expr {7 - $column}] -orientation R180 \
    -location [list [lindex $column_x $column] $bottom_y]
}
for {set index 0} {$index < 8} {incr index} {
  set box [[$block findInst u_slice$index] getBBox]
  puts [format "u_slice%d %s at %.3f %.3f" $index [[$block findInst u_slice$index] getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ROWS AND TAPS
# The halo beside the slices is half a channel, so the plain channels get no rows at all. They carry
# only the ring hops and the clock drops. The corridor keeps 30 um of rows for the mesh registers.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2}] -halo_width_y 1.08

# PINS
# A pin is as wide as its layer's wire. Pins of 32 nm on M5, whose wires are
# 24 nm, left spacing markers beside the wavefront pins.
proc pin_width {layer} {
  set tech [ord::get_db_tech]
  return [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
}

# Each proc call spreads a group of ports evenly over one stretch of an edge, taking the layers in turn.
proc spread_pins {ports edge layers start end} {
  global die_width die_height
  set count [llength $ports]
  if {$count == 0} {
    error "no ports for the $edge edge between $start and $end"
  }
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    set width [pin_width $layer]
    switch $edge {
      north { set location [list $along $die_height]; set size [list $width 0.3] }
      south { set location [list $along 0]; set size [list $width 0.3] }
      west { set location [list 0 $along]; set size [list 0.3 $width] }
      east { set location [list $die_width $along]; set size [list 0.3 $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# link pins straight over the slice pins they connect to
suppress_message PPL 70
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  set edge [expr {$index < 4 ? "north" : "south"}]
  set taken {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match link_* $name]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set layer M5
    if {[dict exists $taken [format %.3f $x]]} {
      set layer M7
    }
    dict set taken [format %.3f $x] 1
    set y [expr {$edge eq "north" ? $die_height : 0}]
    place_pin -pin_name link${index}_[string range $name 5 end] \
      -layer $layer -location [list $x $y] -pin_size [list [pin_width $layer] 0.3] -force_to_die_boundary
  }
}

# mesh and wavefront N and S in the corridor, wavefront flits at its flanks
set corridor_west [expr {[[[$block findInst u_slice1] getBBox] xMax] / double($dbu)}]
set corridor_east [expr {[[[$block findInst u_slice2] getBBox] xMin] / double($dbu)}]
set flank 8.0
set mesh_west [expr {$corridor_west + $flank}]
set mesh_east [expr {$corridor_east - $flank}]
spread_pins [port_names {mesh_n_in[*] mesh_n_out[*]}] north {M5 M7} $mesh_west $mesh_east
spread_pins [port_names {mesh_s_in[*] mesh_s_out[*]}] south {M5 M7} $mesh_west $mesh_east
spread_pins [port_names wf_n_in_*] north {M5 M7} $corridor_west $mesh_west
spread_pins [port_names wf_n_out_*] north {M5 M7} $mesh_east $corridor_east
spread_pins [port_names wf_s_in_*] south {M5 M7} $corridor_west $mesh_west
spread_pins [port_names wf_s_out_*] south {M5 M7} $mesh_east $corridor_east

# spine ends: wavefront E and W, and the west edge group around clk at the centre
set spine_south [expr {$margin + $slice_height}]
set spine_north [expr {$die_height - $margin - $slice_height}]
set centre [expr {$die_height / 2}]
spread_pins [port_names wf_e_*] east {M4 M6} $spine_south $spine_north
place_pin -pin_name clk -layer M6 -location [list 0 $centre] -pin_size {0.3 0.032} -force_to_die_boundary

set west_reach 8.0
set west_north [port_names {s_axi_* scan_* test_mode rst_n}]
set west_south [concat [port_names {irq axi_clk_phase tile_*}] [port_names wf_w_*]]
spread_pins $west_north west {M4 M6} [expr {$centre + 0.5}] [expr {$spine_north + $west_reach}]
spread_pins $west_south west {M4 M6} [expr {$spine_south - $west_reach}] [expr {$centre - 0.5}]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports have no place"
}

write_db $::env(HUB_BUILD)/floorplan.odb
