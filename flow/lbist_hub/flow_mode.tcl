# The flow times both modes in one. With the scan enable and the test mode
# left free, functional and shift paths are repaired together. The scan
# enable only switches in shift, at a tenth of the functional clock, so its
# paths get ten cycles here, as they have in shift.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
