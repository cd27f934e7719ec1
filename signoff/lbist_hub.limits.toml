# lbist_hub: the top level, eight lbist_slice partitions and the spine logic.
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.25             # the top's share of the 3% static drop per rail
size_ratio = 1.0               # cells is already the ceiling

[routing]
top_layer = "M7"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true                # the shift mode may run the AXI registers on clk itself

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["wf_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# OUTLINE, FIXED AT RTL FREEZE
# 456.84 um x 228.42 um: four slices, two 10 um channels, the 40 um corridor
# and the margins across; half of that in height for the 2:1 rectangle.
[[goal]]
figure = "die_area_um2"
min = 104350.0
max = 104352.5

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_slice_events_per_kcycle"
min = 2000

[[goal]]
figure = "bench_wavefront_hop_cycles"
max = 4
