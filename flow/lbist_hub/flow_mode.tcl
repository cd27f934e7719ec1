# The flow times both modes in one. With the scan enable and the test mode
# left free, functional and shift paths are repaired together. The scan
# enable only switches in shift, at a tenth of the functional clock, so its
# paths get 10 ns here, as they have in shift: ten cycles of clk and five of
# axi_clk.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path 9 -hold -end -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks axi_clk]
