include = "signoff/lbist_slice.limits.toml"
design = "designs/lbist_slice.json"
patience = 3

[files]
synth = "build/lbist_slice/synth.v"
odb = "build/lbist_slice/final.odb"
gds = "build/lbist_slice/final.gds"

# SPEED GRADE
# Release 2.0 runs clk at 1.1 GHz; the locked limits give the longest period.
[[goal]]
figure = "period_ns"
max = 0.909

[[mode]]
name = "func"
sdc = ["constraints/lbist_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbist_slice.shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and the floorplan's wire lengths in the
# integration notes, section Slice budgets.
[[timing.port]]
name = ["link_rx*", "link_tx*", "link_group*"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.012, 0.37]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [-0.06, 0.609]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
# The power views carry the kit's arcs without internal power, so that the
# drop is judged at the specified macro power alone.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/ir/fakeregfile_128x64.lib" }
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "build/views/ir/fakeram7_64x28.lib" }
model = ["rtl/sim/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The slice's clock gates take their test enable from scan_en, which is 1 whenever test_mode is 1 in both modes, so nothing in the slice reads test_mode. The interface specification, section Slice ports."

# COVERAGE
[[coverage.exclude]]
module = "lbist_hist_updater"
text = ["assign next_count = (base_count == 16'hFFFF)", "else if (event2_q && reaches_limit)"]
reason = "A histogram count saturates only after 65,534 events of one wire in one class, but a class has at most 32,767 words (PRBS_LENGTH is 15 bits), a wire fails at most once a word, and the counts are cleared at every group's clear. The interface specification, section Checking and events, states that no legal PRBS_LENGTH reaches saturation and that record bit 19 stays 0."

[[coverage.exclude]]
module = "lbist_pattern_gen"
text = ["default: ;"]
reason = "phase_q has two bits and all four codes are named phases (IDLE, FRAME, CLASS, GAP), so the default item of its case can't be selected."
