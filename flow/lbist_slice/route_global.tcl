source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice
set reports $build/reports
file mkdir $reports

read_db $build/cts.odb
read_libraries {ss ff}
set_repair_defaults
set ::clock_tree_built 1
read_constraints constraints/lbist_slice.func.sdc
source flow/lbist_slice/flow_mode.tcl
set_thread_count 8

# Puts an RVT buffer ahead of each endpoint under the hold margin at FF
# whose setup slack can take it, for a number of rounds.
proc repair_hold_endpoints {rounds margin} {
  set setup_floor 60
  set index 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The endpoints are all taken before the setup query, which can free
    # the hold paths.
    set ends [lmap path [find_timing_paths -path_delay min -scenes ff -group_path_count 5000 \
                           -endpoint_path_count 1 -slack_max $margin] {get_property $path endpoint}]
    set pins {}
    foreach pin $ends {
      if {[get_property $pin slack_max] > $setup_floor} {
        lappend pins $pin
      }
    }
    puts "hold round $round: [llength $pins] endpoints"
    if {![llength $pins]} break
    foreach pin $pins {
      # An output port is no load pin, so its hold buffer goes on the port's
      # net, after the driver, with the net's dont-touch lifted for it.
      if {[get_property $pin is_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
          -buffer_name hold_grt_$index -net_name hold_grt_net_$index
        $net setDoNotTouch $held
      } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_grt_$index
      }
      incr index
    }
  }
  puts "hold: $index buffers"
}

# LAYERS
# The trial route of the placement, at a flat 0.25, used half of M2, 42% of
# M3, 30% of M4 and 11% of M5, and needed extra passes to clear the overflow
# at the register files' pin edges. M2 keeps room for pin access, and M4 and M5,
# which pass over the macros, are opened further so that long nets climb.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10

# TIES AND PORT BUFFERS
# Before the global route, as in the ECO that the second pass needed after
# routing (slice ECO record): a tie cell for each load, and a buffer at each
# switching port. The port nets stay dont-touch through repair.
source flow/lbist_slice/port_buffers.tcl
puts "grt: $port_buffers port buffers"
detailed_placement

# GLOBAL ROUTE
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED PARASITICS
# Routed clock leaves and the reset fanout come out slower than the
# placement estimate, so setup and hold are repaired again, as after the
# tree, and only the nets that repair touched are routed again. The margins
# are 20% of slew and capacitance, as in the ECO that closed the second
# pass, with a setup margin. The checker's alive-to-history paths read
# +28.7 ps here and -0.8 ps at sign-off in the CTS trial route, since their
# x1 AND gates drive 11 to 15 fF and gain 10 ps each once routed, so the
# margin covers that 30 ps and leaves 15 ps for a rebuild. At 0.909 ns the
# margin of 45 ps left the routed slice 1.5 ps short on two sequencer paths,
# so it is 60 ps. Flops and clock gates keep their size: a resized scan flop
# can lose the access to its pins.
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {SDFH* ICG*}
repair_timing -setup -setup_margin 60 -repair_tns 100
set_dont_use {*_ASAP7_75t_SL}

# repair_timing -hold reroutes every buffer's nets on its own here, which
# took minutes a buffer. Each endpoint still short of hold gets one RVT
# buffer ahead of it in a round, and the nets are routed once a round. The
# 10 ps margin covers the 5.4 ps that hold lost from the ECO's repair to
# sign-off in the second pass, and the extraction after global route.
repair_hold_endpoints 4 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
foreach net $port_nets {
  $net setDoNotTouch 0
}
write_db $build/grt.odb

# REPORTS
set stage grt
source flow/lbist_slice/report_stage.tcl
