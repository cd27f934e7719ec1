# RELEASE 1.1: SILENT-INPUT INTERRUPT, A FUNCTIONAL ECO ON THE RELEASED HUB
# The released RTL, bench and flow stay as they are. The patches are applied
# to a copy under build/, the copy is synthesized with the hub's own settings,
# and the change is made by script on the released routed hub.
SILENT_ECO := $(HUB_ROOT)/eco/silent_irq
SILENT_BUILD ?= $(HUB_ROOT)/build/silent_irq
SILENT_SRC := $(SILENT_BUILD)/src
SILENT_ORFS := $(SILENT_BUILD)/orfs
SILENT_RESULTS := $(SILENT_ORFS)/results/asap7/lbist_hub/base
SILENT_THREADS := 8
SILENT_OPENROAD = openroad -no_init -no_splash -exit -threads $(SILENT_THREADS)
SILENT_SOURCES := $(sort $(wildcard $(HUB_ROOT)/rtl/*/*.sv $(HUB_ROOT)/tb/*.sv $(HUB_ROOT)/model/*.sv))
SILENT_PATCHES := $(sort $(wildcard $(SILENT_ECO)/*.patch))

.PHONY: silent-irq-src silent-irq-synth silent-irq-edit silent-irq-repair silent-irq-route silent-irq-image silent-irq-route silent-irq-final silent-irq

silent-irq-src: $(SILENT_SRC)/patched
silent-irq-synth: $(SILENT_BUILD)/synth.v
silent-irq-edit: $(SILENT_BUILD)/edit.odb
silent-irq-repair: $(SILENT_BUILD)/repair.odb
silent-irq-route: $(SILENT_BUILD)/route.odb
silent-irq-final: $(SILENT_BUILD)/final.gds
silent-irq: $(SILENT_BUILD)/final.gds

# PATCHED COPY
# rtl/, tb/ and model/ are copied whole and every patch is applied to the copy.
$(SILENT_SRC)/patched : $(SILENT_BUILD)/stamps/src.sha
	rm -rf $(SILENT_SRC)
	mkdir -p $(SILENT_SRC)
	cp -r $(HUB_ROOT)/rtl $(HUB_ROOT)/tb $(HUB_ROOT)/model $(SILENT_SRC)/
	for patch in $(SILENT_PATCHES); do patch -d $(SILENT_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# PATCHED SYNTHESIS
# The hub's own configuration, with the copy's RTL in place of the released one.
SILENT_RTL = $(sort $(wildcard $(SILENT_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(SILENT_SRC)/rtl/hub/*.sv))
# The bench patch is not an input: a new test leaves the netlist and the layout standing.
$(SILENT_BUILD)/synth.v : $(HUB_NETLIST) $(SILENT_BUILD)/stamps/synth.sha | $(SILENT_SRC)/patched
	rm -rf $(SILENT_ORFS)
	mkdir -p $(SILENT_BUILD)/reports
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HUB_FLOW)/config.mk \
	  HUB_SLICE_ABSTRACT=$(HUB_SLICE_ABSTRACT) WORK_HOME=$(SILENT_ORFS) NUM_CORES=$(HUB_THREADS) \
	  DONT_USE_CELLS="$(HUB_DONT_USE)" VERILOG_FILES="$(SILENT_RTL)" $(SILENT_RESULTS)/1_2_yosys.v
	cp $(SILENT_ORFS)/reports/asap7/lbist_hub/base/synth_stat.txt $(SILENT_BUILD)/reports/synth_stat.txt
	HUB_NETLIST=$(SILENT_RESULTS)/1_2_yosys.v $(HUB_OPENROAD) $(HUB_FLOW)/synth_report.tcl > $(SILENT_BUILD)/reports/synth_units.txt 2>&1 \
	  || { tail -30 $(SILENT_BUILD)/reports/synth_units.txt; exit 1; }
	tclsh $(SILENT_ECO)/estimate.tcl $(HUB_BUILD)/reports/synth_stat.txt $(SILENT_BUILD)/reports/synth_stat.txt \
	  > $(SILENT_BUILD)/reports/estimate.txt
	cat $(SILENT_BUILD)/reports/estimate.txt
	cp $(SILENT_RESULTS)/1_2_yosys.v $@

# NETLIST EDIT
# The start is the released hub's routed database after its timing ECO and
# before fill, so that the new cells take free sites and no filler goes.
# The clock arrivals come from the released extraction.
export SILENT_START := $(HUB_BUILD)/eco.odb
export SILENT_START_SPEF := $(HUB_BUILD)/final.spef
export SILENT_BUILD
$(SILENT_BUILD)/edit.odb : $(SILENT_START) $(HUB_BUILD)/final.odb $(SILENT_BUILD)/synth.v $(SILENT_BUILD)/stamps/edit.sha
	mkdir -p $(SILENT_BUILD)/reports
	$(SILENT_OPENROAD) $(SILENT_ECO)/edit.tcl > $(SILENT_BUILD)/edit.log 2>&1 || { tail -40 $(SILENT_BUILD)/edit.log; exit 1; }
	grep '^edit:' $(SILENT_BUILD)/edit.log

# REPAIR
# Setup and slew at SS, then hold at FF, each in a session of its own, on the
# changed nets only.
$(SILENT_BUILD)/repair.odb : $(SILENT_BUILD)/edit.odb $(SILENT_BUILD)/stamps/repair.sha
	SILENT_CORNER=ss SILENT_REPAIR_INPUT=$< SILENT_REPAIR_OUTPUT=$(SILENT_BUILD)/repair_ss.odb \
	  $(SILENT_OPENROAD) $(SILENT_ECO)/repair.tcl > $(SILENT_BUILD)/repair_ss.log 2>&1 || { tail -40 $(SILENT_BUILD)/repair_ss.log; exit 1; }
	grep '^repair:' $(SILENT_BUILD)/repair_ss.log
	SILENT_CORNER=ff SILENT_REPAIR_INPUT=$(SILENT_BUILD)/repair_ss.odb SILENT_REPAIR_OUTPUT=$@ \
	  $(SILENT_OPENROAD) $(SILENT_ECO)/repair.tcl > $(SILENT_BUILD)/repair_ff.log 2>&1 || { tail -40 $(SILENT_BUILD)/repair_ff.log; exit 1; }
	grep '^repair:' $(SILENT_BUILD)/repair_ff.log

# DETAILED ROUTE
# Only the nets without wires are routed; the stage fails on any violation
# left, as the hub's route and ECO stages do.
$(SILENT_BUILD)/route.odb : $(SILENT_BUILD)/repair.odb $(SILENT_BUILD)/stamps/route.sha
	SILENT_THREADS=$(SILENT_THREADS) tclsh $(SILENT_ECO)/route.tcl > $(SILENT_BUILD)/route.log 2>&1 || { tail -40 $(SILENT_BUILD)/route.log; exit 1; }
	grep '^route:' $(SILENT_BUILD)/route.log

# FILL, VIEWS AND GDS
$(SILENT_BUILD)/final.odb $(SILENT_BUILD)/final.def &: $(SILENT_BUILD)/route.odb $(SILENT_BUILD)/stamps/final.sha
	$(SILENT_OPENROAD) $(SILENT_ECO)/final.tcl > $(SILENT_BUILD)/final.log 2>&1 || { tail -40 $(SILENT_BUILD)/final.log; exit 1; }
	grep '^final:' $(SILENT_BUILD)/final.log

# The slice's own GDS replaces its abstract in the stream, as for the hub.
# handoff_from/ puts the changed hub beside release 1.0's slice for the
# hand-off views (make handoff).
$(SILENT_BUILD)/final.gds : $(SILENT_BUILD)/final.def $(HUB_BUILD)/stamps/gds.sha
	cd $(HUB_ROOT) && DEF=$(SILENT_BUILD)/final.def TOP=lbist_hub GDS=$@ EXTRA_LEFS=$(HUB_SLICE_LEF) \
	  EXTRA_GDS=build/lbist_slice/final.gds klayout -b -r flow/common/stream_gds.py > $(SILENT_BUILD)/stream.log 2>&1 || { tail -20 $(SILENT_BUILD)/stream.log; exit 1; }
	grep '^stream:' $(SILENT_BUILD)/stream.log
	mkdir -p $(SILENT_BUILD)/handoff_from
	ln -sfn ../../lbist_slice $(SILENT_BUILD)/handoff_from/lbist_slice
	ln -sfn .. $(SILENT_BUILD)/handoff_from/lbist_hub
	ln -sfn ../../views $(SILENT_BUILD)/handoff_from/views

# PICTURE OF THE CHANGED AREA
silent-irq-image: $(SILENT_BUILD)/final.gds
	cd $(HUB_ROOT) && GDS=$< MARKS=$(SILENT_BUILD)/reports/changed_marks.txt PNG=$(SILENT_BUILD)/reports/changed_area.png \
	  WINDOW="0 100 240 145" IMAGE_SIZE=1600x300 klayout -b -r eco/silent_irq/image.py

# CONTENT STAMPS
$(SILENT_BUILD)/stamps/src.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(SILENT_SOURCES) $(SILENT_PATCHES)

$(SILENT_BUILD)/stamps/synth.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(SILENT_ECO)/rtl.patch $(HUB_RTL) $(HUB_FLOW)/config.mk $(HUB_FUNC_SDC) \
	  $(HUB_SLICE_LEF) $(HUB_SLICE_LIB_SS) $(SILENT_ECO)/estimate.tcl

$(SILENT_BUILD)/stamps/edit.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(SILENT_ECO)/edit.tcl $(HUB_FLOW)/load.tcl $(HUB_ROOT)/flow/common/eco.tcl

$(SILENT_BUILD)/stamps/repair.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(SILENT_ECO)/repair.tcl $(HUB_FLOW)/load.tcl $(HUB_FLOW)/flow_mode.tcl $(HUB_ROOT)/flow/common/eco.tcl \
	  $(HUB_BUILD)/reports/eco_hold_critical_cells.txt

$(SILENT_BUILD)/stamps/route.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(SILENT_ECO)/route.tcl $(SILENT_ECO)/route_attempt.tcl

$(SILENT_BUILD)/stamps/final.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(SILENT_ECO)/final.tcl $(HUB_FLOW)/load.tcl
