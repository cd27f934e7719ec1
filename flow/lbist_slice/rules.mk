SLICE_BUILD   ?= build/lbist_slice
SLICE_CONFIG  := $(abspath flow/lbist_slice/config.mk)
SLICE_THREADS := 8
SLICE_ORFS    ?= $(SLICE_BUILD)/orfs
SLICE_RESULTS  = $(SLICE_ORFS)/results/asap7/lbist_slice/base
SLICE_RTL     := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
SLICE_TCL     := $(addprefix flow/common/,checks.tcl libraries.tcl pins.tcl scan.tcl) flow/lbist_slice/settings.tcl
SLICE_SDC     := constraints/lbist_slice.func.sdc constraints/lbist_slice.shift.sdc
SLICE_VIEWS   := $(foreach corner,ss ff ir,$(foreach macro,fakeregfile_128x64 fakeram7_64x28,build/views/$(corner)/$(macro).lib))

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so
# the list is given on the command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(abspath $(SLICE_ORFS)) \
	NUM_CORES=$(SLICE_THREADS) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	$(if $(SLICE_WINDOW),VERILOG_TOP_PARAMS="SKEW_WINDOW $(SLICE_WINDOW)")

SLICE_OPENROAD = openroad -no_init -exit -threads $(SLICE_THREADS)

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: slice-views slice-synth slice-floorplan slice-grid slice-global slice-place slice-report \
	slice-abstract slice-check slice-check-cases slice-ci slice-trial \
	slice-cts slice-route slice-eco slice-trim slice-final

# MACRO VIEWS
slice-views: $(SLICE_VIEWS)

# make_views.tcl sets the copies' dates in whole seconds, which can fall
# before the stamp's; the touch dates them after it, so that the next make
# does not redo the views and every stage after them.
$(SLICE_VIEWS) &: $(SLICE_BUILD)/stamps/views.sha
	tclsh flow/views/make_views.tcl build/views
	touch $(SLICE_VIEWS)

# SYNTHESIS
slice-synth: $(SLICE_BUILD)/synth.v

$(SLICE_BUILD)/synth.v : $(SLICE_BUILD)/stamps/synth.sha
	rm -rf $(SLICE_ORFS)
	$(SLICE_ORFS_MAKE) $(abspath $(SLICE_RESULTS))/1_2_yosys.v
	cp $(SLICE_RESULTS)/1_2_yosys.v $@
	cp $(SLICE_ORFS)/reports/asap7/lbist_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt

# Trial syntheses at two skew windows, with cells and flops per unit. The
# window is set for synthesis only; the flow takes the RTL's own value.
slice-trial:
	$(MAKE) --no-print-directory SLICE_BUILD=build/lbist_slice/trial-w8 SLICE_WINDOW=8 build/lbist_slice/trial-w8/synth.v
	$(MAKE) --no-print-directory SLICE_BUILD=build/lbist_slice/trial-w12 SLICE_WINDOW=12 build/lbist_slice/trial-w12/synth.v
	tclsh flow/lbist_slice/unit_stat.tcl build/lbist_slice/trial-w8/synth_stat.txt build/lbist_slice/trial-w12/synth_stat.txt

# LAYOUT STAGES
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-grid: $(SLICE_BUILD)/grid.odb
slice-global: $(SLICE_BUILD)/global.odb
slice-place: $(SLICE_BUILD)/place.odb

$(SLICE_BUILD)/floorplan.odb : $(SLICE_BUILD)/synth.v $(SLICE_VIEWS) $(SLICE_BUILD)/stamps/floorplan.sha
	$(SLICE_OPENROAD) flow/lbist_slice/floorplan.tcl > $(SLICE_BUILD)/floorplan.log 2>&1 || { tail -40 $(SLICE_BUILD)/floorplan.log; exit 1; }

$(SLICE_BUILD)/grid.odb : $(SLICE_BUILD)/floorplan.odb $(SLICE_BUILD)/stamps/grid.sha
	$(SLICE_OPENROAD) flow/lbist_slice/power_grid.tcl > $(SLICE_BUILD)/grid.log 2>&1 || { tail -40 $(SLICE_BUILD)/grid.log; exit 1; }

$(SLICE_BUILD)/global.odb : $(SLICE_BUILD)/grid.odb $(SLICE_BUILD)/stamps/global.sha
	$(SLICE_OPENROAD) flow/lbist_slice/place_global.tcl > $(SLICE_BUILD)/global.log 2>&1 || { tail -40 $(SLICE_BUILD)/global.log; exit 1; }

$(SLICE_BUILD)/place.odb : $(SLICE_BUILD)/global.odb $(SLICE_BUILD)/stamps/place.sha
	$(SLICE_OPENROAD) flow/lbist_slice/place_repair.tcl > $(SLICE_BUILD)/place.log 2>&1 || { tail -40 $(SLICE_BUILD)/place.log; exit 1; }

# CLOCK TREE, ROUTING AND FILL
# Each stage restarts from the database of the one before.
slice-cts: $(SLICE_BUILD)/cts.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-eco: $(SLICE_BUILD)/eco.odb
slice-final: $(SLICE_BUILD)/final.gds

SLICE_STAGE_TCL := flow/lbist_slice/flow_mode.tcl flow/lbist_slice/report_stage.tcl

$(SLICE_BUILD)/cts.odb : $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/stamps/cts.sha
	$(SLICE_OPENROAD) flow/lbist_slice/cts.tcl > $(SLICE_BUILD)/cts.log 2>&1 || { tail -40 $(SLICE_BUILD)/cts.log; exit 1; }

$(SLICE_BUILD)/grt.odb : $(SLICE_BUILD)/cts.odb $(SLICE_BUILD)/stamps/grt.sha
	$(SLICE_OPENROAD) flow/lbist_slice/route_global.tcl > $(SLICE_BUILD)/grt.log 2>&1 || { tail -40 $(SLICE_BUILD)/grt.log; exit 1; }

$(SLICE_BUILD)/route.odb : $(SLICE_BUILD)/grt.odb $(SLICE_BUILD)/stamps/route.sha
	$(SLICE_OPENROAD) flow/lbist_slice/route_detail.tcl > $(SLICE_BUILD)/route.log 2>&1 || { tail -40 $(SLICE_BUILD)/route.log; exit 1; }

# The last misses are repaired on the routed database, with its extracted
# parasitics, and only the touched nets are routed again.
$(SLICE_BUILD)/eco.odb : $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/stamps/eco.sha
	$(SLICE_OPENROAD) flow/lbist_slice/eco.tcl > $(SLICE_BUILD)/eco.log 2>&1 || { tail -40 $(SLICE_BUILD)/eco.log; exit 1; }
	grep '^eco:' $(SLICE_BUILD)/eco.log

# SLEW TRIM
# Drivers of pins close to the slew limit on the routed database take their
# SLVT cell, which moves nothing and changes no wire.
slice-trim: $(SLICE_BUILD)/trim.odb
$(SLICE_BUILD)/trim.odb : $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/stamps/trim.sha
	$(SLICE_OPENROAD) flow/lbist_slice/trim.tcl > $(SLICE_BUILD)/trim.log 2>&1 || { tail -40 $(SLICE_BUILD)/trim.log; exit 1; }
	grep '^trim:' $(SLICE_BUILD)/trim.log

# The final slice is taken from the trimmed routed database, since the
# global-route stage now makes the ECO's repairs ahead of routing. The ECO
# stage stays for what a routed database still misses: SLICE_FINAL_FROM=eco
# takes its database instead, SLICE_FINAL_FROM=route the route's.
SLICE_FINAL_FROM ?= trim

$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.def &: $(SLICE_BUILD)/$(SLICE_FINAL_FROM).odb $(SLICE_BUILD)/stamps/final.sha
	SLICE_FINAL_FROM=$(SLICE_FINAL_FROM) $(SLICE_OPENROAD) flow/lbist_slice/final.tcl > $(SLICE_BUILD)/final.log 2>&1 || { tail -40 $(SLICE_BUILD)/final.log; exit 1; }

# The GDS keeps every cell as an instance of the kit's layout.
$(SLICE_BUILD)/final.gds : $(SLICE_BUILD)/final.def $(SLICE_BUILD)/stamps/gds.sha
	DEF=$(SLICE_BUILD)/final.def TOP=lbist_slice GDS=$@ klayout -b -r flow/common/stream_gds.py > $(SLICE_BUILD)/stream.log 2>&1 || { tail -20 $(SLICE_BUILD)/stream.log; exit 1; }
	grep '^stream:' $(SLICE_BUILD)/stream.log

# CLOCK LEAVES
# Fails when a leaf net's route runs round a macro, which the second pass's
# slew miss came from.
.PHONY: slice-clock-leaves
slice-clock-leaves: $(SLICE_BUILD)/final.odb
	LEAVES_DB=$< LEAVES_REPORT=$(SLICE_BUILD)/reports/clock_leaves.txt \
	  openroad -python -no_init -no_splash -exit flow/lbist_slice/clock_leaves.py

# ABSTRACT
# One session a corner, each reading the constraints without port drivers.
SLICE_ABSTRACT_SOURCE ?= place

slice-abstract: $(SLICE_BUILD)/$(SLICE_ABSTRACT_SOURCE).odb
	mkdir -p $(SLICE_BUILD)/abstract
	SLICE_CORNER=ss SLICE_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) $(SLICE_OPENROAD) flow/lbist_slice/abstract.tcl > $(SLICE_BUILD)/abstract/ss.log 2>&1 || { tail -40 $(SLICE_BUILD)/abstract/ss.log; exit 1; }
	SLICE_CORNER=ff SLICE_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) $(SLICE_OPENROAD) flow/lbist_slice/abstract.tcl > $(SLICE_BUILD)/abstract/ff.log 2>&1 || { tail -40 $(SLICE_BUILD)/abstract/ff.log; exit 1; }
	SLICE_CORNER=tt SLICE_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) $(SLICE_OPENROAD) flow/lbist_slice/abstract.tcl > $(SLICE_BUILD)/abstract/tt.log 2>&1 || { tail -40 $(SLICE_BUILD)/abstract/tt.log; exit 1; }

# CHECKS
# Constraints in both modes, macros, placement and supplies, then the
# floorplan and scan targets. CI runs the slice through placement and these.
slice-check: $(SLICE_BUILD)/place.odb
	SLICE_DESIGN=$< SLICE_MODE=func $(SLICE_OPENROAD) flow/lbist_slice/checks.tcl
	SLICE_DESIGN=$< SLICE_MODE=shift $(SLICE_OPENROAD) flow/lbist_slice/checks.tcl
	CHECK_DESIGN=$< $(SLICE_OPENROAD) scripts/check_floorplan.tcl

# Each case must fail the floorplan check, for its own reason.
slice-check-cases: $(SLICE_BUILD)/place.odb
	CHECK_DESIGN=tests/cases/check_floorplan/ring_pins_swapped.def \
		$(SLICE_OPENROAD) scripts/check_floorplan.tcl > $(SLICE_BUILD)/case_pins.log 2>&1; \
		test $$? -ne 0 && grep -q 'ring_in\[0\] is not on the west edge' $(SLICE_BUILD)/case_pins.log
	CHECK_DESIGN=$< CHECK_SETTINGS=tests/cases/check_floorplan/settings_signal_m6.tcl \
		$(SLICE_OPENROAD) scripts/check_floorplan.tcl > $(SLICE_BUILD)/case_layers.log 2>&1; \
		test $$? -ne 0 && grep -q 'signal_layers reaches M6' $(SLICE_BUILD)/case_layers.log
	@echo "slice-check-cases: both cases fail as they must"

slice-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory slice-place slice-check slice-check-cases; status=$$?; \
	echo "slice-ci: $$(( $$(date +%s) - start )) s"; exit $$status

# CONGESTION AND PICTURE
# A trial global route of the placed slice and a picture for the run records.
slice-report: $(SLICE_BUILD)/place.odb
	$(SLICE_OPENROAD) flow/lbist_slice/congestion.tcl > $(SLICE_BUILD)/congestion.log 2>&1 || { tail -40 $(SLICE_BUILD)/congestion.log; exit 1; }
	grep -B9 'GRT-0018' $(SLICE_BUILD)/congestion.log
	DEF=$(SLICE_BUILD)/place.def PNG=$(SLICE_BUILD)/place.png klayout -b -r flow/lbist_slice/image.py

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates,
# so that a fresh checkout reuses the databases of an unchanged flow.
$(SLICE_BUILD)/stamps/views.sha: FORCE
	@bash scripts/stamp.sh $@ flow/views/make_views.tcl

$(SLICE_BUILD)/stamps/synth.sha: FORCE
	@bash scripts/stamp.sh $@ $(SLICE_RTL) flow/lbist_slice/config.mk

$(SLICE_BUILD)/stamps/floorplan.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/floorplan.tcl $(SLICE_TCL) $(SLICE_SDC)

$(SLICE_BUILD)/stamps/grid.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/power_grid.tcl

$(SLICE_BUILD)/stamps/global.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/place_global.tcl flow/lbist_slice/flow_mode.tcl flow/common/pins.tcl

$(SLICE_BUILD)/stamps/place.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/place_repair.tcl flow/lbist_slice/flow_mode.tcl flow/lbist_slice/report.tcl flow/common/checks.tcl

$(SLICE_BUILD)/stamps/cts.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/cts.tcl $(SLICE_STAGE_TCL)

$(SLICE_BUILD)/stamps/grt.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/route_global.tcl flow/lbist_slice/port_buffers.tcl $(SLICE_STAGE_TCL)

$(SLICE_BUILD)/stamps/route.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/route_detail.tcl $(SLICE_STAGE_TCL)

$(SLICE_BUILD)/stamps/eco.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/eco.tcl flow/lbist_slice/port_buffers.tcl flow/common/eco.tcl $(SLICE_STAGE_TCL)

$(SLICE_BUILD)/stamps/trim.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/trim.tcl $(SLICE_STAGE_TCL)

$(SLICE_BUILD)/stamps/final.sha: FORCE
	@bash scripts/stamp.sh $@ flow/lbist_slice/final.tcl $(SLICE_STAGE_TCL)

$(SLICE_BUILD)/stamps/gds.sha: FORCE
	@bash scripts/stamp.sh $@ flow/common/stream_gds.py

# PICTURE OF THE ROUTED SLICE
slice-image-final: $(SLICE_BUILD)/final.gds
	GDS=$< PNG=$(SLICE_BUILD)/reports/final.png SHOW_LAYERS="30 40 50" klayout -b -r flow/lbist_slice/image_final.py
