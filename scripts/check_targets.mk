SLICE_ODB ?= build/lbist_slice/final.odb
SLICE_PLACED_ODB ?= build/lbist_slice/place.odb
HUB_ODB ?= build/lbist_hub/final.odb
TARGETS_BUILD ?= build/targets
TARGETS_THREADS := 2
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: check-targets check-targets-bad

# TARGETS ON THE FINAL DATABASES
# The databases are read as they stand and are not rebuilt from here, so a
# missing one fails the check.
check-targets:
	mkdir -p $(TARGETS_BUILD)
	SLICE_ODB=$(SLICE_ODB) SLICE_PLACED_ODB=$(SLICE_PLACED_ODB) HUB_ODB=$(HUB_ODB) \
		openroad -no_init -exit -threads $(TARGETS_THREADS) scripts/check_targets.tcl > $(TARGETS_BUILD)/check_targets.log 2>&1; \
		status=$$?; grep -v '^\[INFO' $(TARGETS_BUILD)/check_targets.log; exit $$status

# BAD CASES
# Every case must fail the check for its own reason.
check-targets-bad:
	SLICE_ODB=$(SLICE_ODB) SLICE_PLACED_ODB=$(SLICE_PLACED_ODB) HUB_ODB=$(HUB_ODB) \
		TARGETS_BUILD=$(TARGETS_BUILD) TARGETS_THREADS=$(TARGETS_THREADS) \
		bash tests/cases/check_targets/run_cases.sh
