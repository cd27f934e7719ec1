FLAT_BUILD         ?= build/flat
FLAT_HUB_NETLIST   ?= build/lbist_hub/final.v
FLAT_HUB_SPEF      ?= build/lbist_hub/final.spef
FLAT_SLICE_NETLIST ?= build/lbist_slice/final.v
FLAT_SLICE_SPEF    ?= build/lbist_slice/final.spef
FLAT_VIEWS         ?= build/views
FLAT_MODES         ?= func shift
FLAT_CORNERS       ?= ss ff tt
FLAT_THREADS       ?= 4
FLAT_CASES         := tests/cases/flat
export FLOW_HOME   ?= /opt/orfs/flow

FLAT_INPUTS := $(FLAT_HUB_NETLIST) $(FLAT_HUB_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
	$(foreach corner,ss ff,$(foreach macro,fakeregfile_128x64 fakeram7_64x28,$(FLAT_VIEWS)/$(corner)/$(macro).lib))
FLAT_ENV = FLAT_HUB_NETLIST=$(FLAT_HUB_NETLIST) FLAT_HUB_SPEF=$(FLAT_HUB_SPEF) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_VIEWS=$(FLAT_VIEWS)
FLAT_STA = /usr/bin/time -f 'elapsed %e s, peak memory %M kB' sta -no_init -exit -threads $(FLAT_THREADS)

.PHONY: flat-timing flat-clock flat-bad

# FLAT TIMING
# One session for each mode and corner, every one run before the target
# fails, so that all four summaries are written.
flat-timing: $(FLAT_INPUTS)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    run=$(FLAT_BUILD)/timing/$$mode/$$corner; \
	    rm -rf $$run; mkdir -p $$run; \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/lbist_hub.$$mode.sdc FLAT_OUT=$$run \
	      $(FLAT_STA) scripts/flat_timing.tcl > $$run/sta.log 2>&1 || status=1; \
	    cat $$run/summary.txt 2>/dev/null || { tail -20 $$run/sta.log; status=1; }; \
	    tail -1 $$run/sta.log; \
	  done; \
	done; \
	exit $$status

# FLAT CLOCK
# Functional mode only. The tree is the same in shift, where OpenSTA passes no
# rising edge through a clock gate whose test enable is held at 1.
flat-clock: $(FLAT_INPUTS)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  run=$(FLAT_BUILD)/clock/$$corner; \
	  rm -rf $$run; mkdir -p $$run; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_SDC=constraints/lbist_hub.func.sdc FLAT_OUT=$$run \
	    $(FLAT_STA) scripts/flat_clock.tcl > $$run/sta.log 2>&1 || status=1; \
	  cat $$run/summary.txt 2>/dev/null || { tail -20 $$run/sta.log; status=1; }; \
	  tail -1 $$run/sta.log; \
	done; \
	exit $$status

# BAD CASES
# Each case must make its script fail, and for its own reason: a slow ring
# hop from u_slice1 to u_slice2 fails setup on that hop, and a late clock pin
# on u_slice5 fails the tap spread with that slice latest.
flat-bad: $(FLAT_INPUTS)
	rm -rf $(FLAT_BUILD)/bad; mkdir -p $(FLAT_BUILD)/bad/ring_hop_slow $(FLAT_BUILD)/bad/tap_late
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=ss FLAT_SDC=constraints/lbist_hub.func.sdc \
	  FLAT_EXTRA_SDC=$(FLAT_CASES)/ring_hop_slow.sdc FLAT_OUT=$(FLAT_BUILD)/bad/ring_hop_slow \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/bad/ring_hop_slow/sta.log 2>&1; \
	  status=$$?; grep '^FAIL setup ring\|^flat timing' $(FLAT_BUILD)/bad/ring_hop_slow/summary.txt; \
	  test $$status -ne 0 && grep -q '^FAIL setup ring u_slice1 -> u_slice2' $(FLAT_BUILD)/bad/ring_hop_slow/summary.txt
	$(FLAT_ENV) FLAT_CORNER=ss FLAT_SDC=constraints/lbist_hub.func.sdc \
	  FLAT_EXTRA_SDC=$(FLAT_CASES)/tap_late.sdc FLAT_OUT=$(FLAT_BUILD)/bad/tap_late \
	  $(FLAT_STA) scripts/flat_clock.tcl > $(FLAT_BUILD)/bad/tap_late/sta.log 2>&1; \
	  status=$$?; grep '^tap spread\|^FAIL tap\|^flat clock' $(FLAT_BUILD)/bad/tap_late/summary.txt; \
	  test $$status -ne 0 && grep -q '^FAIL tap spread .* latest u_slice5' $(FLAT_BUILD)/bad/tap_late/summary.txt
	@echo "flat-bad: both cases fail as they must"
