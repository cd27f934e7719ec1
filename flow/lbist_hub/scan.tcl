# Chain c takes a share of the top's own flops near spine column c, a lockup
# latch and then the four chains of the slice above or below that column,
# from scan_in[c] to scan_out[c]. The top's flops sit on the top tree and the
# slice's on their own H-tree tap, so the latch, clocked with the last top
# flop, holds the shifted bit for half a cycle across the two branches.
proc stitch_top_chains {scan_in scan_out slice_chains latch_master} {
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
  set flops [lsort -integer -index 1 $flops]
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
    set flops [lsort -integer -index 1 [dict get $groups $chain]]
    set source [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    foreach entry $flops {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
    }

    # LOCKUP LATCH
    set last [lindex $flops end 0]
    set latch [odb::dbInst_create $block $latch_cell scan_lockup_$chain]
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $latch_net
    set location [$last getLocation]
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    set source $latch_net

    # SLICE CHAINS
    set slice [$block findInst u_slice$chain]
    for {set index 0} {$index < $slice_chains} {incr index} {
      set pin [$slice findITerm "scan_in\[$index\]"]
      set old [$pin getNet]
      $pin disconnect
      $pin connect $source
      remove_dangling_drivers $old
      set source [[$slice findITerm "scan_out\[$index\]"] getNet]
    }

    set port [$block findBTerm "$scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    remove_dangling_drivers $old
    puts "scan: chain $chain has [llength $flops] top flops, a lockup latch and the $slice_chains chains of u_slice$chain"
  }
}
