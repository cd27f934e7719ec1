# Chain c runs from scan_in[c] east through a share of the top's own flops
# near spine column c, through the four chains of the slice above or below
# that column, and back west through a few flops spread toward scan_out[c].
# The top's flops sit on the top tree and the slice's on their own H-tree
# tap, so a lockup latch, clocked with the launching side, holds the shifted
# bit for half a cycle at each crossing. The few flops after the slice keep
# the slice's slow scan output off the long wire to the west edge, which the
# functional mode times with the port's 500 ps budget.
proc stitch_top_chains {scan_in scan_out slice_chains latch_master tail_flops} {
  global latch_cell
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch_cell [$db findMaster $latch_master]

  # The top's flops are cut into four bands of equal count, west to east, one
  # for each column, and each band into its north and south halves, so that
  # the chains come out of equal length.
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # TAILS
  # Each chain's last flops are spread evenly from its slice's scan output
  # to the west edge, on the slice's side of the spine, so that the last one
  # stands near scan_out. In the functional mode scan_out has the port's
  # 500 ps, and at 0.909 ns a tail left in the east band missed it by 32 ps
  # at placement.
  set die [$block getDieArea]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set tails {}
  set taken {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set slice [$block findInst u_slice$chain]
    lassign [[$slice findITerm "scan_out\[0\]"] getAvgXY] found slice_x slice_y
    set span [expr {$slice_x - [$die xMin]}]
    set chosen {}
    for {set index [expr {$tail_flops - 1}]} {$index >= 0} {incr index -1} {
      set target [expr {[$die xMin] + ($index + 0.5) * $span / $tail_flops}]
      set best ""
      set best_distance 0
      foreach entry $flops {
        lassign $entry inst x y
        if {[dict exists $taken [$inst getName]]} continue
        if {($chain < 4) != ($y >= $centre_y)} continue
        set distance [expr {abs($x - $target) + abs($y - $slice_y) / 4}]
        if {$best eq "" || $distance < $best_distance} {
          set best $entry
          set best_distance $distance
        }
      }
      dict set taken [[lindex $best 0] getName] 1
      lappend chosen $best
    }
    dict set tails $chain $chosen
  }
  set rest {}
  foreach entry $flops {
    if {![dict exists $taken [[lindex $entry 0] getName]]} {
      lappend rest $entry
    }
  }

  set flops [lsort -integer -index 1 $rest]
  set total [llength $flops]
  set groups {}
  for {set column 0} {$column < 4} {incr column} {
    set band [lrange $flops [expr {$column * $total / 4}] [expr {($column + 1) * $total / 4 - 1}]]
    set band [lsort -integer -index 2 $band]
    set middle [expr {[llength $band] / 2}]
    dict set groups [expr {7 - $column}] [lrange $band 0 [expr {$middle - 1}]]
    dict set groups $column [lrange $band $middle end]
  }

  for {set chain 0} {$chain < 8} {incr chain} {
    set outbound [lsort -integer -index 1 [dict get $groups $chain]]
    set homebound [dict get $tails $chain]
    set source [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    set source [thread_flops $source $outbound]

    # INTO THE SLICE
    set slice [$block findInst u_slice$chain]
    # The latch stands at the slice's pin: its own path into the slice has
    # half a cycle in the functional mode, where the slice's scan input is
    # timed at 1 GHz, and the long wire goes ahead of it.
    set last [lindex $outbound end 0]
    lassign [[$slice findITerm "scan_in\[0\]"] getAvgXY] found pin_x pin_y
    set source [lockup_latch scan_lockup_in_$chain $source [[$last findITerm CLK] getNet] [list $pin_x $pin_y]]
    for {set index 0} {$index < $slice_chains} {incr index} {
      set pin [$slice findITerm "scan_in\[$index\]"]
      set old [$pin getNet]
      $pin disconnect
      $pin connect $source
      remove_dangling_drivers $old
      set source [[$slice findITerm "scan_out\[$index\]"] getNet]
    }

    # OUT OF THE SLICE
    # This latch goes on the slice's tap when the H-tree is built.
    set first [lindex $homebound 0 0]
    set source [lockup_latch scan_lockup_out_$chain $source [[$slice findITerm clk] getNet] [$first getLocation]]
    set source [thread_flops $source $homebound]

    set port [$block findBTerm "$scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    remove_dangling_drivers $old
    puts "scan: chain $chain has [llength $outbound] top flops, u_slice$chain's $slice_chains chains and [llength $homebound] more top flops"
  }
}

proc thread_flops {source flops} {
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }
  return $source
}

# A latch, open while its clock is low, at a location in database units.
proc lockup_latch {name source clock location} {
  global latch_cell
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $latch_cell $name]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  return $output
}
