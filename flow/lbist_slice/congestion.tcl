source flow/lbist_slice/settings.tcl

set build build/lbist_slice
set reports $build/reports
file mkdir $reports

read_db $build/place.odb

# Trial global route of the placed slice, for congestion only.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
write_def $build/place.def
