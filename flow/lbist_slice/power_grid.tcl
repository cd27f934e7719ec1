source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/lbist_slice/settings.tcl

set build build/lbist_slice

read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, where the top lands its M6 straps. The
# grid ends on M5 and its pins are there.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The register files and the log RAM carry M4 supply stripes over their full
# width, and the core's M5 straps cross them.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_64x28} \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies {VDD VSS}
write_db $build/grid.odb
