set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Once the tree is built the clock is propagated, and the port budgets below
# then count from the mean register arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and the test mode low, as the mode
# table of the interface specification gives them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files and the log RAM have a typical view only, so they carry
# 10% in place of the 5% of the cells that have slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]

# PORT DRIVERS AND LOADS
# The abstract views are written without driving cells, because
# write_timing_model would otherwise count the driver into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LINK
set_input_delay {*}$outside -max 370 [get_ports {link_rx[*]}]
set_input_delay {*}$outside -min 0 [get_ports {link_rx[*]}]
set_output_delay {*}$outside -max 370 [get_ports {link_tx[*] link_group[*]}]
set_output_delay {*}$outside -min 0 [get_ports {link_tx[*] link_group[*]}]

# RESULT RING
# A negative minimum on ring_out makes each copy hold its output back far
# enough to cover the clock OCV between H-tree branches, so the ring's hold
# is closed inside the partition.
set_input_delay {*}$outside -max 370 [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 12 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max 609 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min -60 [get_ports {ring_out[*]}]

# RESET
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN AND TEST
set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
