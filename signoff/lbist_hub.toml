include = "signoff/lbist_hub.limits.toml"
design = "designs/lbist_hub.json"
patience = 4

[files]
synth = "build/lbist_hub/synth.v"
odb = "build/lbist_hub/final.odb"
gds = "build/lbist_hub/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbist_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbist_hub.shift.sdc"]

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
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"
