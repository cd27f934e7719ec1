set scan_in_port  scan_in
set scan_out_port scan_out
set clock_port    clk
set mode_ports    {scan_en test_mode}

lassign $argv out_dir top
set netlists [lrange $argv 2 end]
if {$out_dir eq "" || $top eq "" || [llength $netlists] == 0} {
  puts stderr "usage: trace_chains.tcl OUT_DIR TOP NETLIST..."
  exit 2
}

# PARSER
# Tokens are escaped names, plain names, sized constants, numbers and single
# characters. The parser keeps, per module, the ports, the vector ranges, the
# pin connections of every instance and the assign aliases.

set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|[^\s]}

proc next_token {} {
  global tokens position
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc peek_token {} {
  global tokens position
  return [lindex $tokens $position]
}

proc expect_token {wanted} {
  set token [next_token]
  if {$token ne $wanted} {
    global position current_file
    error "$current_file: expected '$wanted' near token $position, found '$token'"
  }
}

proc constant_bits {token} {
  if {![regexp {^([0-9]+)'[sS]?([bBoOdDhH])(.*)$} $token -> width base digits]} {
    # Unsized numbers stand for a 32-bit value, which no netlist here uses.
    error "unsized constant $token"
  }
  set digits [string map {_ ""} $digits]
  switch -- [string tolower $base] {
    b { set bits [split $digits ""] }
    o { set bits {}; foreach digit [split $digits ""] { lappend bits {*}[split [format %03b $digit] ""] } }
    d { set bits [split [format %b $digits] ""] }
    h { set bits {}; foreach digit [split $digits ""] { lappend bits {*}[split [format %04b 0x$digit] ""] } }
  }
  while {[llength $bits] < $width} { set bits [linsert $bits 0 0] }
  set bits [lrange $bits end-[expr {$width - 1}] end]
  return [lmap bit $bits {string cat "1'b" $bit}]
}

# Bits of an expression, most significant first.
proc parse_expression {module} {
  global range
  set token [next_token]
  if {$token eq "\{"} {
    set bits {}
    while 1 {
      lappend bits {*}[parse_expression $module]
      set token [next_token]
      if {$token eq "\}"} break
      if {$token ne ","} { error "bad concatenation in $module" }
    }
    return $bits
  }
  if {[regexp {^[0-9]+'} $token]} {
    return [constant_bits $token]
  }
  set name $token
  if {[peek_token] eq "\["} {
    next_token
    set high [next_token]
    set token [next_token]
    if {$token eq "\]"} {
      return [list "$name\[$high\]"]
    }
    set low [next_token]
    expect_token "\]"
    return [range_bits $name $high $low]
  }
  if {[info exists range($module,$name)]} {
    lassign $range($module,$name) high low
    return [range_bits $name $high $low]
  }
  return [list $name]
}

proc range_bits {name high low} {
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set index $high} {1} {incr index $step} {
    lappend bits "$name\[$index\]"
    if {$index == $low} break
  }
  return $bits
}

proc parse_declaration {module kind} {
  global range port_direction port_list
  set bounds {}
  if {[peek_token] eq "\["} {
    next_token
    set high [next_token]
    expect_token :
    set low [next_token]
    expect_token "\]"
    set bounds [list $high $low]
  }
  while 1 {
    set name [next_token]
    if {[llength $bounds]} {
      set range($module,$name) $bounds
    }
    if {$kind ne "wire"} {
      set port_direction($module,$name) $kind
      lappend port_list($module) $name
    }
    set token [next_token]
    if {$token eq ";"} break
  }
}

proc parse_instance {module cell} {
  global instances instance_cell connection connected_cell
  if {[peek_token] eq "#"} {
    # Parameters mean nothing to the chains, so they are skipped whole.
    next_token
    expect_token (
    set depth 1
    while {$depth > 0} {
      set token [next_token]
      if {$token eq "("} { incr depth }
      if {$token eq ")"} { incr depth -1 }
    }
  }
  set name [next_token]
  lappend instances($module) $name
  set instance_cell($module,$name) $cell
  set connection($module,$name) {}
  expect_token (
  if {[peek_token] eq ")"} {
    next_token
    expect_token ";"
    return
  }
  set connected_cell($cell) 1
  while 1 {
    expect_token .
    set pin [next_token]
    expect_token (
    if {[peek_token] eq ")"} {
      set bits {}
    } else {
      set bits [parse_expression $module]
    }
    expect_token )
    dict set connection($module,$name) $pin $bits
    set token [next_token]
    if {$token eq ")"} break
  }
  expect_token ";"
}

proc parse_netlist {path} {
  global tokens position token_pattern modules current_file alias
  set current_file $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all -line {^\s*//.*$} $text "" text
  set tokens [regexp -all -inline $token_pattern $text]
  set position 0
  set count [llength $tokens]
  while {$position < $count} {
    set token [next_token]
    if {$token ne "module"} {
      error "$path: expected a module, found '$token'"
    }
    set module [next_token]
    lappend modules $module
    set alias($module) {}
    while {[next_token] ne ";"} {}
    while 1 {
      set token [next_token]
      switch -- $token {
        endmodule break
        input - output - inout - wire {
          parse_declaration $module $token
        }
        assign {
          set left [parse_expression $module]
          expect_token =
          set right [parse_expression $module]
          expect_token ";"
          foreach to $left from $right {
            lappend alias($module) $to $from
          }
        }
        "" {
          error "$path: module $module has no endmodule"
        }
        default {
          parse_instance $module $token
        }
      }
    }
  }
  unset tokens
}

# CONNECTIVITY
# Aliases from assign statements are merged, then every pin is listed on its
# net. Output ports are found by net as well, since a port often reaches its
# driver through an assign.

proc find_net {module net} {
  global parent
  set root $net
  while {[info exists parent($module,$root)]} {
    set root $parent($module,$root)
  }
  return $root
}

proc build_connectivity {module} {
  global alias parent instances connection pins_on_net pin_net port_direction port_list range output_port_at
  foreach {to from} $alias($module) {
    set root_to [find_net $module $to]
    set root_from [find_net $module $from]
    if {$root_to ne $root_from} {
      set parent($module,$root_to) $root_from
    }
  }
  foreach name [lsort -unique $instances($module)] {
    dict for {pin bits} $connection($module,$name) {
      set width [llength $bits]
      set index [expr {$width - 1}]
      foreach bit $bits {
        set pin_bit [expr {$width > 1 ? "$pin\[$index\]" : $pin}]
        set net [find_net $module $bit]
        set pin_net($module,$name,$pin_bit) $net
        lappend pins_on_net($module,$net) [list $name $pin_bit]
        incr index -1
      }
    }
  }
  foreach port $port_list($module) {
    set bits [expr {[info exists range($module,$port)] ?
                    [range_bits $port {*}$range($module,$port)] : [list $port]}]
    foreach bit $bits {
      if {$port_direction($module,$port) eq "output"} {
        lappend output_port_at($module,[find_net $module $bit]) $bit
      }
    }
  }
}

# CELL CLASSES
proc cell_class {module cell} {
  global modules
  if {$cell in $modules} { return block }
  if {[regexp {^SDF[HL]x} $cell]} { return scan_flop }
  if {[regexp {^(DLL|DHL)x} $cell]} { return latch }
  if {[regexp {^(BUF|HB[0-9])x} $cell]} { return buffer }
  if {[regexp {^INVx} $cell]} { return inverter }
  return other
}

# The next element of a chain, seen from a net. Buffers and inverters are
# followed, and only scan inputs count: SI, a latch's D, a block's scan_in
# and the module's own scan_out. Each candidate is {kind instance pin inversions}.
proc chain_successors {module net inversions depth} {
  global pins_on_net instance_cell pin_net output_port_at scan_in_port scan_out_port
  if {$depth > 64} {
    error "buffer loop at $net in $module"
  }
  set found {}
  if {[info exists output_port_at($module,$net)]} {
    foreach bit $output_port_at($module,$net) {
      if {[string match "$scan_out_port\\\[*" $bit] || $bit eq $scan_out_port} {
        lappend found [list port $bit "" $inversions]
      }
    }
  }
  if {![info exists pins_on_net($module,$net)]} {
    return $found
  }
  foreach entry $pins_on_net($module,$net) {
    lassign $entry name pin
    set cell $instance_cell($module,$name)
    switch -- [cell_class $module $cell] {
      scan_flop {
        if {$pin eq "SI"} { lappend found [list scan_flop $name $pin $inversions] }
      }
      latch {
        if {$pin eq "D"} { lappend found [list latch $name $pin $inversions] }
      }
      block {
        if {[string match "$scan_in_port\\\[*" $pin] || $pin eq $scan_in_port} {
          lappend found [list block $name $pin $inversions]
        }
      }
      buffer - inverter {
        if {$pin eq "A" && [info exists pin_net($module,$name,Y)]} {
          set flip [expr {[cell_class $module $cell] eq "inverter"}]
          lappend found {*}[chain_successors $module $pin_net($module,$name,Y) \
                              [expr {$inversions + $flip}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# One chain from an input port bit. Returns a dict with the end port, the
# number of shift stages, the number of inverting stages, the elements in
# order and an error text, empty when the chain is whole.
proc trace_chain {module start} {
  global pin_net instance_cell chain_of
  set net [find_net $module $start]
  set length 0
  set inversions 0
  set latches 0
  set elements {}
  array set seen {}
  while 1 {
    set next [chain_successors $module $net 0 0]
    if {[llength $next] == 0} {
      return [dict create end "" length $length inversions $inversions latches $latches \
                elements $elements error "broken after $length stages, net $net drives no scan input"]
    }
    if {[llength $next] > 1} {
      set names [lmap candidate $next {string cat [lindex $candidate 1] "/" [lindex $candidate 2]}]
      return [dict create end "" length $length inversions $inversions latches $latches \
                elements $elements error "fork after $length stages, net $net reaches [join $names {, }]"]
    }
    lassign [lindex $next 0] kind name pin path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      return [dict create end $name length $length inversions $inversions latches $latches \
                elements $elements error ""]
    }
    if {[info exists seen($name,$pin)]} {
      return [dict create end "" length $length inversions $inversions latches $latches \
                elements $elements error "loop at $name after $length stages"]
    }
    set seen($name,$pin) 1
    switch -- $kind {
      scan_flop {
        incr length
        incr inversions
        lappend elements $name
        set output QN
      }
      latch {
        incr latches
        lappend elements "$name (latch)"
        set output Q
      }
      block {
        set block_module $instance_cell($module,$name)
        set inner [dict get $chain_of($block_module) $pin]
        if {[dict get $inner error] ne ""} {
          return [dict create end "" length $length inversions $inversions latches $latches \
                    elements $elements error "passes through $name/$pin, whose chain is faulty"]
        }
        incr length [dict get $inner length]
        incr inversions [dict get $inner inversions]
        incr latches [dict get $inner latches]
        foreach element [dict get $inner elements] {
          lappend elements "$name/$element"
        }
        set output [dict get $inner end]
      }
    }
    if {![info exists pin_net($module,$name,$output)]} {
      return [dict create end "" length $length inversions $inversions latches $latches \
                elements $elements error "$name has no net on $output"]
    }
    set net $pin_net($module,$name,$output)
  }
}

proc scan_in_bits {module} {
  global range scan_in_port port_direction
  if {![info exists port_direction($module,$scan_in_port)]} {
    return {}
  }
  if {[info exists range($module,$scan_in_port)]} {
    return [lreverse [range_bits $scan_in_port {*}$range($module,$scan_in_port)]]
  }
  return [list $scan_in_port]
}

# Blocks first, so that a parent can thread their chains.
proc trace_module {module} {
  global chain_of instances instance_cell modules traced
  if {[info exists traced($module)]} return
  set traced($module) 1
  foreach name $instances($module) {
    set cell $instance_cell($module,$name)
    if {$cell in $modules} { trace_module $cell }
  }
  build_connectivity $module
  set chain_of($module) {}
  foreach bit [scan_in_bits $module] {
    dict set chain_of($module) $bit [trace_chain $module $bit]
  }
}

proc count_cells {module} {
  global instances instance_cell modules cell_total
  if {[info exists cell_total($module)]} { return $cell_total($module) }
  set counts {}
  foreach name $instances($module) {
    set cell $instance_cell($module,$name)
    if {$cell in $modules} {
      dict for {leaf count} [count_cells $cell] { dict incr counts $leaf $count }
    } else {
      dict incr counts $cell
    }
  }
  set cell_total($module) $counts
  return $counts
}

# MAIN
set modules {}
foreach path $netlists {
  parse_netlist $path
}
if {$top ni $modules} {
  puts stderr "trace: no module $top in [join $netlists {, }]"
  exit 2
}
foreach port [list $clock_port {*}$mode_ports $scan_in_port $scan_out_port] {
  if {![info exists port_direction($top,$port)]} {
    puts stderr "trace: $top has no port $port"
    exit 2
  }
}
trace_module $top
file mkdir $out_dir

# CHAIN LIST
set chains [dict keys $chain_of($top)]
set fault_count 0
set chained 0
set lengths {}
set inversions {}
set names {}
set faults {}
set list_file [open $out_dir/chains.txt w]
set detail_file [open $out_dir/chain_elements.txt w]
foreach bit $chains {
  set chain [dict get $chain_of($top) $bit]
  set end [dict get $chain end]
  set error [dict get $chain error]
  set expected_end [string map [list $scan_in_port $scan_out_port] $bit]
  if {$error eq "" && $end ne $expected_end} {
    set error "ends at $end"
  }
  if {$error ne ""} { incr fault_count }
  incr chained [dict get $chain length]
  lappend names "$bit -> [expr {$end eq "" ? "?" : $end}]"
  lappend faults $error
  lappend inversions [dict get $chain inversions]
  lappend lengths [dict get $chain length]
  puts $list_file [format "%-12s %-12s %6d %6d %3d %s" $bit [expr {$end eq "" ? "-" : $end}] \
                     [dict get $chain length] [dict get $chain inversions] [dict get $chain latches] $error]
  puts $detail_file "chain $bit"
  foreach element [dict get $chain elements] { puts $detail_file "  $element" }
}
close $list_file
close $detail_file

# FLOP COUNT
# Every flop must be a scan flop on a chain. Lockup latches are counted with
# their chain.
set cells [count_cells $top]
set scan_flops 0
set other_flops 0
dict for {cell count} $cells {
  if {[regexp {^SDF[HL]x} $cell]} { incr scan_flops $count }
  if {[regexp {^DFF} $cell]} { incr other_flops $count }
}
set summary_file [open $out_dir/summary.txt w]
puts $summary_file "cells [tcl::mathop::+ {*}[dict values $cells]]"
puts $summary_file "scan_flops $scan_flops"
puts $summary_file "chained_flops $chained"
puts $summary_file "non_scan_flops $other_flops"
puts $summary_file "faulty_chains $fault_count"
close $summary_file

# Cells that need a model. Those never connected (taps, fill) get an empty one.
set cell_file [open $out_dir/cells.txt w]
set physical_file [open $out_dir/physical_cells.txt w]
foreach cell [lsort [dict keys $cells]] {
  if {[info exists connected_cell($cell)]} {
    puts $cell_file $cell
  } else {
    puts $physical_file $cell
  }
}
close $cell_file
close $physical_file

# BENCH PARAMETERS
# A chain that the trace found faulty carries its fault, and the bench only
# measures it.
proc sv_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set longest [tcl::mathfunc::max 1 {*}[lmap bit $chains {dict get $chain_of($top) $bit length}]]
set header [open $out_dir/scan_chains.svh w]
puts $header "localparam int CHAINS = [llength $chains];"
puts $header "localparam int LONGEST = $longest;"
foreach {function type values} [list chain_length int $lengths chain_inversions int $inversions \
                                   chain_name string [lmap name $names {sv_string $name}] \
                                   chain_fault string [lmap fault $faults {sv_string $fault}]] {
  puts $header ""
  puts $header "function automatic $type $function\(int chain\);"
  puts $header "  case (chain)"
  set index 0
  foreach value $values {
    puts $header "    $index: return $value;"
    incr index
  }
  puts $header "    default: return [expr {$type eq "int" ? 0 : {""}}];"
  puts $header "  endcase"
  puts $header "endfunction"
}
close $header

# Hardened blocks are verilated once, on their own. A flat hub takes about
# four times as long to build.
set config [open $out_dir/blocks.vlt w]
puts $config "`verilator_config"
foreach module $modules {
  if {$module ne $top} { puts $config "hier_block -module \"$module\"" }
}
close $config

# DUT WRAPPER
# Shift mode with every functional input at 0, except active-low resets,
# which are held inactive.
set wrapper [open $out_dir/scan_dut.sv w]
set high [expr {[llength $chains] - 1}]
set lines {}
foreach port $port_list($top) {
  set direction $port_direction($top,$port)
  if {$port eq $clock_port} {
    set value clk
  } elseif {$port in $mode_ports} {
    set value "1'b1"
  } elseif {$port eq $scan_in_port || $port eq $scan_out_port} {
    set value $port
  } elseif {$direction ne "input"} {
    set value ""
  } elseif {[regexp {(rst_n|resetn)$} $port]} {
    set value "'1"
  } else {
    set value "'0"
  }
  lappend lines "    .${port}($value)"
}
puts $wrapper "module scan_dut ("
puts $wrapper "  input  logic clk,"
puts $wrapper "  input  logic \[$high:0\] scan_in,"
puts $wrapper "  output logic \[$high:0\] scan_out"
puts $wrapper ");"
puts $wrapper ""
puts $wrapper "  $top dut ("
puts $wrapper [join $lines ",\n"]
puts $wrapper "  );"
puts $wrapper ""
puts $wrapper "endmodule"
close $wrapper

puts "trace: [llength $chains] chains, $chained of $scan_flops scan flops chained, $other_flops non-scan flops, $fault_count faulty chains"
