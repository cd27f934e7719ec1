# lbist_slice: the hardened link test slice, eight instances in the hub.
# Port budgets of this partition are set by the implementation, not here.
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 0.75             # the slice's share of the 3% static drop per rail
size_ratio = 1.0               # cells is already the ceiling

[routing]
top_layer = "M5"
top_supply_layer = "M5"        # M6 and up belong to the top

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_64x28 = 0.6 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE, FIXED AT RTL FREEZE
# 97.20 um square: the scan netlist at 52% utilization, placed at 51.5%.
[[goal]]
figure = "die_area_um2"
min = 9447.0
max = 9448.7

# THROUGHPUT
[[goal]]
figure = "bench_slice_events_per_kcycle"
min = 2000
