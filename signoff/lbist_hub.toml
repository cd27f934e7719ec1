include = "signoff/lbist_hub.limits.toml"
design = "designs/lbist_hub.json"
patience = 4

[files]
synth = "build/lbist_hub/synth.v"
odb = "build/lbist_hub/final.odb"
gds = "build/lbist_hub/final.gds"

# SPEED GRADE
# Release 2.0 runs clk at 1.1 GHz; the locked limits give the longest period.
[[goal]]
figure = "period_ns"
max = 0.909

[[mode]]
name = "func"
sdc = ["constraints/lbist_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbist_hub.shift.sdc"]

# POWER
# Bumps every 50 um on each rail, on the M9 straps. The points are printed by
# scripts/bump_sources.tcl from the hub's grid and pasted here.
[power]
sources.VDD = [["M9", 27.080, 25.000], ["M9", 27.080, 75.000], ["M9", 27.080, 125.000], ["M9", 27.080, 175.000], ["M9", 27.080, 225.000], ["M9", 75.080, 25.000], ["M9", 75.080, 75.000], ["M9", 75.080, 125.000], ["M9", 75.080, 175.000], ["M9", 75.080, 225.000], ["M9", 123.080, 25.000], ["M9", 123.080, 75.000], ["M9", 123.080, 125.000], ["M9", 123.080, 175.000], ["M9", 123.080, 225.000], ["M9", 177.080, 25.000], ["M9", 177.080, 75.000], ["M9", 177.080, 125.000], ["M9", 177.080, 175.000], ["M9", 177.080, 225.000], ["M9", 225.080, 25.000], ["M9", 225.080, 75.000], ["M9", 225.080, 125.000], ["M9", 225.080, 175.000], ["M9", 225.080, 225.000], ["M9", 273.080, 25.000], ["M9", 273.080, 75.000], ["M9", 273.080, 125.000], ["M9", 273.080, 175.000], ["M9", 273.080, 225.000], ["M9", 327.080, 25.000], ["M9", 327.080, 75.000], ["M9", 327.080, 125.000], ["M9", 327.080, 175.000], ["M9", 327.080, 225.000], ["M9", 375.080, 25.000], ["M9", 375.080, 75.000], ["M9", 375.080, 125.000], ["M9", 375.080, 175.000], ["M9", 375.080, 225.000], ["M9", 423.080, 25.000], ["M9", 423.080, 75.000], ["M9", 423.080, 125.000], ["M9", 423.080, 175.000], ["M9", 423.080, 225.000]]
sources.VSS = [["M9", 48.080, 50.000], ["M9", 48.080, 100.000], ["M9", 48.080, 150.000], ["M9", 48.080, 200.000], ["M9", 102.080, 50.000], ["M9", 102.080, 100.000], ["M9", 102.080, 150.000], ["M9", 102.080, 200.000], ["M9", 150.080, 50.000], ["M9", 150.080, 100.000], ["M9", 150.080, 150.000], ["M9", 150.080, 200.000], ["M9", 198.080, 50.000], ["M9", 198.080, 100.000], ["M9", 198.080, 150.000], ["M9", 198.080, 200.000], ["M9", 252.080, 50.000], ["M9", 252.080, 100.000], ["M9", 252.080, 150.000], ["M9", 252.080, 200.000], ["M9", 300.080, 50.000], ["M9", 300.080, 100.000], ["M9", 300.080, 150.000], ["M9", 300.080, 200.000], ["M9", 348.080, 50.000], ["M9", 348.080, 100.000], ["M9", 348.080, 150.000], ["M9", 348.080, 200.000], ["M9", 402.080, 50.000], ["M9", 402.080, 100.000], ["M9", 402.080, 150.000], ["M9", 402.080, 200.000], ["M9", 450.080, 50.000], ["M9", 450.080, 100.000], ["M9", 450.080, 150.000], ["M9", 450.080, 200.000]]

# MACROS
[[macro]]
name = "lbist_slice"
lef = "build/lbist_slice/abstract/lbist_slice.lef"
gds = "build/lbist_slice/final.gds"
lib = { slow = "build/lbist_slice/abstract/lbist_slice_ss.lib", typical = "build/lbist_slice/abstract/lbist_slice_tt.lib", fast = "build/lbist_slice/abstract/lbist_slice_ff.lib" }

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
# The top chains run through the slices, so the stitching rewires each
# slice's scan_in pins, which synthesis ties low. They are held low for the
# comparison: a slice reads scan_in only while scan_en is 1, which the slice's
# own equivalence run proves with its scan_in ports listed here too.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains, and the slices' scan inputs on them, are put in by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each top chain passes from the top's clock tree into a slice's tap, put in by the flow's scan stitching"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers with OKAY or SLVERR only, so bit 0 of BRESP and RRESP is always 0. The interface specification, section Top registers."

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "Every register is one aligned 32-bit word, so address bits 1:0 are ignored, and WSTRB is ignored because every write writes the whole word. The interface specification, section Top registers."

# COVERAGE
[[coverage.exclude]]
module = "lbist_hist_updater"
text = ["assign next_count = (base_count == 16'hFFFF)", "else if (event2_q && reaches_limit)"]
reason = "A histogram count saturates only after 65,534 events of one wire in one class, but a class has at most 32,767 words (PRBS_LENGTH is 15 bits), a wire fails at most once a word, and the counts are cleared at every group's clear. The interface specification, section Checking and events, states that no legal PRBS_LENGTH reaches saturation and that record bit 19 stays 0."

[[coverage.exclude]]
module = "lbist_pattern_gen"
text = ["default: ;"]
reason = "phase_q has two bits and all four codes are named phases (IDLE, FRAME, CLASS, GAP), so the default item of its case can't be selected."

[[coverage.exclude]]
module = "lbist_axi_slave"
text = ["else if (!core_rst_n)"]
reason = "OFFER_READ is entered only while the core is out of reset, and s_axi_arready is 1 in its first cycle. An AXI4-Lite master keeps ARVALID high until ARREADY, so the read address is always taken in that cycle, and neither the exit on a core reset without a take nor a second cycle in OFFER_READ can occur."

[[coverage.exclude]]
module = "lbist_wavefront"
text = ["default: send = SEND_NONE;"]
reason = "The merge mode is loaded only with BETWEEN, OWN and FORWARD, so the fourth code of its two bits never occurs and the default item of the send decision can't be selected. No other line of the module holds this text."
