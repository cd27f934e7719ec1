set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]

# divider gate, found by its cell under lbist_clkdiv
set divider_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[string match *clkdiv* [get_full_name $cell]]} {
    lappend divider_gates $cell
  }
}
if {[llength $divider_gates] != 1} {
  error "expected one clock gate under lbist_clkdiv, found [llength $divider_gates]"
}
set divider_output [get_pins -of_objects [lindex $divider_gates 0] -filter "direction == output"]
set divider_input [get_pins -of_objects [lindex $divider_gates 0] -filter "name == CLK"]

# axi_clk is created on the output of the divider's clock gate. The gate's enable comes from the phase
# register, and no liberty arc runs from ENA to GCLK, so the clock's latency follows CLK to GCLK only.
create_generated_clock -name axi_clk -source $divider_input -master_clock clk -divide_by 2 $divider_output

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds both test pins low. The divider's gate then runs from its enable, and every
# slice clock gate from its own enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register files and the log RAM have a typical view only, so they carry 10% instead of 5%.
# They are seen only when the slices are read as netlists, in flat timing.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# DRIVERS AND LOADS
# The hand-off views are written without driving cells, because
# write_timing_model would otherwise count the driver into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# link test ports
set link_inputs [get_ports {link*_rx[*]}]
set link_outputs [get_ports {link*_tx[*] link*_group[*]}]
set_input_delay {*}$core_outside -max 350 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 350 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# wavefront ports, to the next reticle
set wave_inputs [get_ports {wf_*_in_data[*] wf_*_in_first wf_*_in_last wf_*_in_valid wf_*_out_ready}]
set wave_outputs [get_ports {wf_*_out_data[*] wf_*_out_first wf_*_out_last wf_*_out_valid wf_*_in_ready}]
set_input_delay {*}$core_outside -max 550 $wave_inputs
set_input_delay {*}$core_outside -min 0 $wave_inputs
set_output_delay {*}$core_outside -max 550 $wave_outputs
set_output_delay {*}$core_outside -min 0 $wave_outputs

# mesh link through the corridor
set mesh_inputs [get_ports {mesh_n_in[*] mesh_s_in[*]}]
set mesh_outputs [get_ports {mesh_n_out[*] mesh_s_out[*]}]
set_input_delay {*}$core_outside -max 500 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 500 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# tile test bus
set tile_inputs [get_ports {tile_cmd_ready tile_rsp_data[*] tile_rsp_tag[*] tile_rsp_valid}]
set tile_outputs [get_ports {tile_cmd[*] tile_cmd_valid tile_rsp_ready}]
set_input_delay {*}$core_outside -max 500 $tile_inputs
set_input_delay {*}$core_outside -min 0 $tile_inputs
set_output_delay {*}$core_outside -max 500 $tile_outputs
set_output_delay {*}$core_outside -min 0 $tile_outputs

# AXI4-Lite, on axi_clk
# The master acts on the clk edges at which axi_clk_phase is 1, which are the edges of axi_clk. Paths
# between the AXI engine and the core registers stay ordinary single-cycle paths of clk: the request and
# acknowledge handshake was designed for 1 ns, so no multicycle path is set on them.
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# reset, interrupt, divider phase and scan
# rst_n has no false path: it is registered at its pin like any input. The divider's phase register is
# never reset, and its load of 0 while both resets are low is a synchronous path of clk.
set other_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set other_outputs [get_ports {irq axi_clk_phase scan_out[*]}]
set_input_delay {*}$core_outside -max 500 $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max 500 $other_outputs
set_output_delay {*}$core_outside -min 0 $other_outputs
