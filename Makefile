SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CORES ?= 8

.PHONY: all test ci bench mutants early xcheck march-reset route-guard clean signoff release-1.1 FORCE

FORCE:

all: slice-place hub-place

include flow/lbist_slice/rules.mk
include flow/lbist_hub/rules.mk
include scripts/check_targets.mk
include scripts/scan_shift.mk
include scripts/flat.mk

# FUNCTION
bench:
	signoff run signoff/lbist_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_slice
	signoff run signoff/lbist_hub.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_hub

mutants:
	signoff run signoff/lbist_slice.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants_slice
	signoff run signoff/lbist_hub.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants_hub

# Four-state simulation: no control output unknown after reset.
xcheck:
	bash scripts/xcheck.sh

# A failing March test, rst_n alone, every March and interrupt register at its
# reset value, a second failing test; and the same run failing on an RTL copy
# without the reset of the first failing address.
march-reset:
	bash scripts/march_reset.sh
	bash scripts/march_reset.sh --fault

# The hub's route and ECO stages and release 1.1's route fail on a router
# log that ends with violations or has no count (router and databases
# stubbed).
route-guard:
	bash scripts/route_guard.sh

# EARLY CONSTRAINT CHECKS
early: slice-place hub-synth
	signoff run signoff/lbist_slice.toml -j $(SIGNOFF_CORES) --early build/lbist_slice/place.odb --out build/signoff/early_slice
	signoff run signoff/lbist_hub.toml -j $(SIGNOFF_CORES) --early build/lbist_hub/synth.v --out build/signoff/early_hub

# CONTINUOUS INTEGRATION
test ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off runs of both levels
# and the project's own checks. It takes hours and runs outside CI.
# SIGNOFF_RELEASE=1 adds each level's run under the release bars.
SIGNOFF_RELEASE ?= 0
signoff:
	SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) bash scripts/signoff.sh
include scripts/handoff.mk

# EARLIER RELEASES
# Release 1.0 and release 1.1 (its ECO'd hub) are rebuilt and signed off by
# the make signoff of their own commit, in a clone under build/release-1.1.
RELEASE_1_1_COMMIT := 9c87b07
release-1.1:
	rm -rf build/release-1.1
	git clone --quiet --no-checkout . build/release-1.1
	git -C build/release-1.1 checkout --quiet $(RELEASE_1_1_COMMIT)
	$(MAKE) -C build/release-1.1 signoff SIGNOFF_RELEASE=$(SIGNOFF_RELEASE)
