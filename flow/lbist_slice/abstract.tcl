source flow/common/libraries.tcl
source flow/common/checks.tcl

set build build/lbist_slice
set corner $::env(SLICE_CORNER)

read_db $build/place.odb
read_libraries [list $corner]
set_repair_defaults

# Without port drivers: write_timing_model would count the clock port's
# driver into every arc.
set ::abstract_view 1
read_constraints constraints/lbist_slice.func.sdc
estimate_parasitics -placement

write_timing_model -library_name lbist_slice_$corner -cell_name lbist_slice $build/abstract/lbist_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/lbist_slice.lef
}
