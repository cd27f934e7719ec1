SCAN_BUILD     ?= build/scan
SCAN_SLICE_DB  ?= build/lbist_slice/grt.odb
SCAN_HUB_DB    ?= build/lbist_hub/place.odb
SCAN_SIMULATOR ?= verilator
SCAN_JOBS      ?= 4
SCAN_OPENROAD   = openroad -no_init -exit -threads 1

# Each database gets its own netlist, so that a change of stage never reuses
# a netlist written from another one.
SCAN_SLICE_NETLIST  = $(SCAN_BUILD)/lbist_slice_$(basename $(notdir $(SCAN_SLICE_DB))).v
SCAN_HUB_NETLIST    = $(SCAN_BUILD)/lbist_hub_$(basename $(notdir $(SCAN_HUB_DB))).v
SCAN_SHIFT          = scripts/scan_shift.sh -s $(SCAN_SIMULATOR) -j $(SCAN_JOBS)
SCAN_CASES         := tests/cases/scan_shift

.PHONY: scan-shift-slice scan-shift-hub scan-shift-bad

# NETLISTS
$(SCAN_SLICE_NETLIST): $(SCAN_SLICE_DB) tb/scan/write_netlist.tcl
	mkdir -p $(SCAN_BUILD)
	SCAN_DB=$< SCAN_NETLIST=$@ $(SCAN_OPENROAD) tb/scan/write_netlist.tcl > $(@:.v=.log) 2>&1 \
		|| { tail -20 $(@:.v=.log); exit 1; }

$(SCAN_HUB_NETLIST): $(SCAN_HUB_DB) tb/scan/write_netlist.tcl
	mkdir -p $(SCAN_BUILD)
	SCAN_DB=$< SCAN_NETLIST=$@ $(SCAN_OPENROAD) tb/scan/write_netlist.tcl > $(@:.v=.log) 2>&1 \
		|| { tail -20 $(@:.v=.log); exit 1; }

# SHIFT RUNS
# NETLIST replaces the netlist of the level, and SLICE_NETLIST the slice
# netlist that stands in every slice instance of the hub.
scan-shift-slice: $(or $(NETLIST),$(SCAN_SLICE_NETLIST))
	$(SCAN_SHIFT) -o $(SCAN_BUILD)/slice lbist_slice $<

scan-shift-hub: $(or $(NETLIST),$(SCAN_HUB_NETLIST)) $(or $(SLICE_NETLIST),$(SCAN_SLICE_NETLIST))
	$(SCAN_SHIFT) -o $(SCAN_BUILD)/hub lbist_hub $^

# BAD CASES
# Each case must fail, for its own reason: a clock gate whose test enable is
# tied low passes the trace and fails the shift, and a cut chain fails the
# trace.
scan-shift-bad: $(or $(NETLIST),$(SCAN_SLICE_NETLIST))
	mkdir -p $(SCAN_BUILD)/bad
	tclsh $(SCAN_CASES)/gate_test_low.tcl $< $(SCAN_BUILD)/bad/gate_test_low.v
	tclsh $(SCAN_CASES)/chain_cut.tcl $< $(SCAN_BUILD)/bad/chain_cut.v
	$(SCAN_SHIFT) -o $(SCAN_BUILD)/bad/gate_test_low lbist_slice $(SCAN_BUILD)/bad/gate_test_low.v \
		> $(SCAN_BUILD)/bad/gate_test_low.log 2>&1; status=$$?; cat $(SCAN_BUILD)/bad/gate_test_low.log; \
		test $$status -ne 0 && grep -q '0 faulty chains' $(SCAN_BUILD)/bad/gate_test_low.log \
		&& grep -q 'bits wrong' $(SCAN_BUILD)/bad/gate_test_low.log
	$(SCAN_SHIFT) -o $(SCAN_BUILD)/bad/chain_cut lbist_slice $(SCAN_BUILD)/bad/chain_cut.v \
		> $(SCAN_BUILD)/bad/chain_cut.log 2>&1; status=$$?; cat $(SCAN_BUILD)/bad/chain_cut.log; \
		test $$status -ne 0 && grep -q 'trace: broken after' $(SCAN_BUILD)/bad/chain_cut.log
	@echo "scan-shift-bad: both cases fail as they must"
