# FLOORPLAN
set utilization     0.52   ;# synthesized cells, scan flops swapped in, and macros over the core
set core_side       95.04  ;# frozen at RTL freeze, die 97.20 um square
set outline_grid    2.16   ;# die sides and core margin on the site, row and M2-M5 track grids
set core_margin     1.08
set macro_halo      1.08   ;# rows are cut this far around every macro
set bank_gap        21.6   ;# updater between the two banks' pin edges

# MACROS
set bank_master     fakeregfile_128x64
set log_master      fakeram7_64x28
set bank_orient     {MY R0} ;# bank 0, bank 1
set log_orient      MY

# PINS
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# ROUTING AND GRID
set signal_layers   M2-M5
set clock_layers    M4-M5
set grid_top_layer  M5

# SCAN
set scan_chains     4
