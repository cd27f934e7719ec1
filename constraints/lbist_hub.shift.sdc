set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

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

# In shift, test_mode holds the divider's gate open, so axi_clk follows every edge of clk. It is still
# created on the gate output so that the AXI registers stay on a clock of their own name in both modes.
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in this mode the clock's latency
# up to the gate is missing from propagated timing in OpenROAD. Sign-off times these registers itself.
create_generated_clock -name axi_clk -source $divider_input -master_clock clk -divide_by 1 $divider_output

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds both test pins high: every clock gate is open and every chain shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Every port gets 30% of the 10 ns shift period each way, 3000 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 3000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

set core_inputs [get_ports -filter "direction == input && name != clk && name !~ s_axi_*" *]
set core_outputs [get_ports -filter "direction == output && name !~ s_axi_*" *]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
