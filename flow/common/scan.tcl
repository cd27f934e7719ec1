# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt,
# with SE on the scan enable net. The kit's scan flops have QN only, as these do.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# Chains by location. The flops are cut into vertical bands of equal count,
# one per chain, and each band is walked up its west half and down its east
# half, so that a chain starts and ends near the spine edge.
proc stitch_scan_chains {count scan_in scan_out} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $band 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $band $middle end]]
    set order [concat $up $down]

    set source [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan output low, so the port leaves its tie net for
    # the end of the chain.
    set port [$block findBTerm "$scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    remove_dangling_drivers $old
    puts "scan: chain $chain has [llength $order] flops"
  }
}

# Removes the buffers and tie cells left driving nothing, and their nets.
proc remove_dangling_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
