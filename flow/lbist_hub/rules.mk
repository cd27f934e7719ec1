HUB_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HUB_ROOT := $(abspath $(HUB_FLOW)/../..)
HUB_BUILD ?= $(HUB_ROOT)/build/lbist_hub
HUB_THREADS := 4
HUB_ROUTE_THREADS := 10
HUB_ECO_THREADS := 8
export FLOW_HOME ?= /opt/orfs/flow

# SLICE VIEWS
HUB_SLICE_ABSTRACT ?= $(HUB_ROOT)/build/lbist_slice/abstract
export HUB_SLICE_LEF ?= $(HUB_SLICE_ABSTRACT)/lbist_slice.lef
export HUB_SLICE_LIB_SS ?= $(HUB_SLICE_ABSTRACT)/lbist_slice_ss.lib
export HUB_SLICE_LIB_FF ?= $(HUB_SLICE_ABSTRACT)/lbist_slice_ff.lib
export HUB_SLICE_LIB_TT ?= $(HUB_SLICE_ABSTRACT)/lbist_slice_tt.lib

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin.
HUB_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
HUB_ORFS := $(HUB_BUILD)/orfs
HUB_RESULTS := $(HUB_ORFS)/results/asap7/lbist_hub/base
HUB_RTL := $(wildcard $(HUB_ROOT)/rtl/common/*.sv $(HUB_ROOT)/rtl/hub/*.sv)
HUB_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(HUB_FLOW)/config.mk \
  HUB_SLICE_ABSTRACT=$(HUB_SLICE_ABSTRACT) \
  WORK_HOME=$(HUB_ORFS) \
  NUM_CORES=$(HUB_THREADS) \
  DONT_USE_CELLS="$(HUB_DONT_USE)"

export HUB_ROOT HUB_BUILD
export HUB_NETLIST := $(HUB_BUILD)/synth.v
export HUB_FUNC_SDC := $(HUB_ROOT)/constraints/lbist_hub.func.sdc
export HUB_SHIFT_SDC := $(HUB_ROOT)/constraints/lbist_hub.shift.sdc
HUB_OPENROAD = openroad -no_init -no_splash -exit -threads $(HUB_THREADS)
HUB_STAGE_TCL := $(HUB_FLOW)/load.tcl $(HUB_FUNC_SDC)

.PHONY: hub-synth hub-floorplan hub-pdn hub-place hub-timing hub-image hub-check hub-check-bad

hub-synth: $(HUB_NETLIST)

# The netlist is replaced only when synthesis gives a different one, so that a
# new slice view with the same pins leaves the floorplan standing.
$(HUB_NETLIST) : $(HUB_BUILD)/synth.run
	@:

$(HUB_BUILD)/synth.run : $(HUB_BUILD)/stamps/synth.sha
	rm -rf $(HUB_ORFS)
	mkdir -p $(HUB_BUILD)/reports
	$(HUB_ORFS_MAKE) $(HUB_RESULTS)/1_2_yosys.v
	cmp -s $(HUB_RESULTS)/1_2_yosys.v $(HUB_NETLIST) || cp $(HUB_RESULTS)/1_2_yosys.v $(HUB_NETLIST)
	cp $(HUB_ORFS)/reports/asap7/lbist_hub/base/synth_stat.txt $(HUB_BUILD)/reports/synth_stat.txt
	$(HUB_OPENROAD) $(HUB_FLOW)/synth_report.tcl > $(HUB_BUILD)/reports/synth_units.txt 2>&1 || { tail -30 $(HUB_BUILD)/reports/synth_units.txt; exit 1; }
	cat $(HUB_BUILD)/reports/synth_units.txt
	touch $@

# LAYOUT STAGES
hub-floorplan: $(HUB_BUILD)/floorplan.odb
hub-pdn: $(HUB_BUILD)/pdn.odb
hub-place: $(HUB_BUILD)/place.odb

$(HUB_BUILD)/floorplan.odb : $(HUB_NETLIST) $(HUB_BUILD)/stamps/floorplan.sha
	$(HUB_OPENROAD) $(HUB_FLOW)/floorplan.tcl > $(HUB_BUILD)/floorplan.log 2>&1 || { tail -40 $(HUB_BUILD)/floorplan.log; exit 1; }

$(HUB_BUILD)/pdn.odb : $(HUB_BUILD)/floorplan.odb $(HUB_BUILD)/stamps/pdn.sha
	$(HUB_OPENROAD) $(HUB_FLOW)/pdn.tcl > $(HUB_BUILD)/pdn.log 2>&1 || { tail -40 $(HUB_BUILD)/pdn.log; exit 1; }

$(HUB_BUILD)/place.odb : $(HUB_BUILD)/pdn.odb $(HUB_BUILD)/stamps/place.sha
	$(HUB_OPENROAD) $(HUB_FLOW)/place.tcl > $(HUB_BUILD)/place.log 2>&1 || { tail -40 $(HUB_BUILD)/place.log; exit 1; }
	grep '^placed:' $(HUB_BUILD)/place.log

# REPORTS
hub-timing: $(HUB_BUILD)/place.odb
	$(HUB_OPENROAD) $(HUB_FLOW)/timing.tcl > $(HUB_BUILD)/timing.log 2>&1 || { tail -40 $(HUB_BUILD)/timing.log; exit 1; }
	cat $(HUB_BUILD)/reports/summary.txt

hub-image: $(HUB_BUILD)/place.odb
	$(HUB_OPENROAD) $(HUB_FLOW)/write_def.tcl > $(HUB_BUILD)/image.log 2>&1
	klayout -zz -rd def=$(HUB_BUILD)/place.def -rd lef=$(HUB_SLICE_LEF) -rd image=$(HUB_BUILD)/reports/place.png \
	  -r $(HUB_FLOW)/layout_image.py >> $(HUB_BUILD)/image.log 2>&1

# A window of a routed stage's M6 and M7 wires, for a run record:
# HUB_WINDOW_STAGE names the database, HUB_WINDOW_BOX the window and
# HUB_WINDOW_MARK the framed point of interest, in um (by default the M6
# spacing marker of make signoff on commit 70628e5).
HUB_WINDOW_STAGE ?= eco
HUB_WINDOW_BOX ?= 219.8 121.2 227.8 127.2
HUB_WINDOW_MARK ?= 223.7 124.1 223.95 124.35
.PHONY: hub-window-image
hub-window-image:
	HUB_DEF_STAGE=$(HUB_WINDOW_STAGE) $(HUB_OPENROAD) $(HUB_FLOW)/write_def.tcl > $(HUB_BUILD)/window.log 2>&1
	klayout -zz -rd def=$(HUB_BUILD)/$(HUB_WINDOW_STAGE).def -rd lef=$(HUB_SLICE_LEF) -rd box="$(HUB_WINDOW_BOX)" -rd mark="$(HUB_WINDOW_MARK)" \
	  -rd image=$(HUB_BUILD)/reports/window_$(HUB_WINDOW_STAGE).png -r $(HUB_FLOW)/window_image.py >> $(HUB_BUILD)/window.log 2>&1
	grep '^window:' $(HUB_BUILD)/window.log

# GRID ESTIMATE
# The top grid's static drop on the placed hub, for planning the grid (plan,
# power). At 1.1 GHz the slice's power is its sign-off figure at 0.909 ns
# (slice-signoff-11), and the top's is release 1.1's 16.1 mW scaled with the
# clock, since the top was not yet signed off at the new period.
HUB_IR_STAGE ?= place
HUB_IR_SLICE_MW ?= 13.39
HUB_IR_TOP_MW ?= 17.7
.PHONY: hub-ir-estimate
hub-ir-estimate: $(HUB_BUILD)/$(HUB_IR_STAGE).odb
	HUB_IR_DB=$< HUB_IR_OUTPUT=$(HUB_BUILD)/ir_estimate HUB_IR_SLICE_MW=$(HUB_IR_SLICE_MW) HUB_IR_TOP_MW=$(HUB_IR_TOP_MW) \
	  $(HUB_OPENROAD) $(HUB_FLOW)/ir_estimate.tcl > $(HUB_BUILD)/ir_estimate.log 2>&1 || { tail -30 $(HUB_BUILD)/ir_estimate.log; exit 1; }
	grep '^ir:' $(HUB_BUILD)/ir_estimate.log

# CHECKS
# Both modes' constraints on the netlist, then the outline targets on the placed database.
hub-check: $(HUB_NETLIST) $(HUB_BUILD)/place.odb
	HUB_CHECK_SDC=$(HUB_FUNC_SDC) $(HUB_OPENROAD) $(HUB_FLOW)/check_constraints.tcl
	HUB_CHECK_SDC=$(HUB_SHIFT_SDC) $(HUB_OPENROAD) $(HUB_FLOW)/check_constraints.tcl
	HUB_CHECK_INPUT=$(HUB_BUILD)/place.odb $(HUB_OPENROAD) $(HUB_FLOW)/check_outline.tcl

# The case is a floorplan with a wrong outline, channel, orientation and pin side, so the check
# must fail on it, and this target passes only then.
hub-check-bad:
	HUB_CHECK_INPUT=$(HUB_ROOT)/tests/cases/lbist_hub_bad_outline.def $(HUB_OPENROAD) $(HUB_FLOW)/check_outline.tcl \
	  > $(HUB_BUILD)/check_bad.log 2>&1; test $$? -ne 0
	grep '^FAIL' $(HUB_BUILD)/check_bad.log

# CLOCK TREE, ROUTING AND FILL
# Each stage restarts from the database of the one before.
.PHONY: hub-cts hub-grt hub-route hub-final
hub-cts: $(HUB_BUILD)/cts.odb
hub-grt: $(HUB_BUILD)/grt.odb
hub-route: $(HUB_BUILD)/route.odb
hub-final: $(HUB_BUILD)/final.gds

HUB_CLOCK_TCL := $(HUB_FLOW)/flow_mode.tcl $(HUB_FLOW)/clock_report.tcl

$(HUB_BUILD)/cts_tree.odb : $(HUB_BUILD)/place.odb $(HUB_BUILD)/stamps/cts.sha
	$(HUB_OPENROAD) $(HUB_FLOW)/cts.tcl > $(HUB_BUILD)/cts.log 2>&1 || { tail -40 $(HUB_BUILD)/cts.log; exit 1; }
	grep '^cts:' $(HUB_BUILD)/cts.log

# Hold is repaired with FF alone, after each stage's setup repair.
$(HUB_BUILD)/cts.odb : $(HUB_BUILD)/cts_tree.odb $(HUB_BUILD)/stamps/hold.sha
	HUB_HOLD_INPUT=cts_tree HUB_HOLD_OUTPUT=cts HUB_HOLD_PARASITICS=placement \
	  $(HUB_OPENROAD) $(HUB_FLOW)/hold.tcl > $(HUB_BUILD)/cts_hold.log 2>&1 || { tail -40 $(HUB_BUILD)/cts_hold.log; exit 1; }
	grep '^hold:' $(HUB_BUILD)/cts_hold.log

$(HUB_BUILD)/grt_setup.odb : $(HUB_BUILD)/cts.odb $(HUB_BUILD)/stamps/grt.sha
	$(HUB_OPENROAD) $(HUB_FLOW)/route_global.tcl > $(HUB_BUILD)/grt.log 2>&1 || { tail -40 $(HUB_BUILD)/grt.log; exit 1; }
	grep '^grt:' $(HUB_BUILD)/grt.log

$(HUB_BUILD)/grt.odb : $(HUB_BUILD)/grt_setup.odb $(HUB_BUILD)/stamps/hold.sha
	HUB_HOLD_INPUT=grt_setup HUB_HOLD_OUTPUT=grt HUB_HOLD_PARASITICS=global_routing \
	  $(HUB_OPENROAD) $(HUB_FLOW)/hold.tcl > $(HUB_BUILD)/grt_hold.log 2>&1 || { tail -40 $(HUB_BUILD)/grt_hold.log; exit 1; }
	grep '^hold:' $(HUB_BUILD)/grt_hold.log

$(HUB_BUILD)/route.odb : $(HUB_BUILD)/grt.odb $(HUB_BUILD)/stamps/route.sha
	openroad -no_init -no_splash -exit -threads $(HUB_ROUTE_THREADS) $(HUB_FLOW)/route_detail.tcl > $(HUB_BUILD)/route.log 2>&1 || { tail -40 $(HUB_BUILD)/route.log; exit 1; }
	grep '^route:' $(HUB_BUILD)/route.log

# ECO ON THE ROUTED DATABASE
# The last setup, slew and hold misses, found with the routed wires
# extracted; only the changed nets are routed again, and the stage fails on
# a route that ends with any violation. The final stage takes the ECO's
# database: on the third full run's routed hub it sized one corridor driver
# and buffered 178 wavefront input registers, which cleared that run's slew
# miss and its flat hold miss (record release-3, ECO section).
# HUB_FINAL_FROM=route takes the route's database instead.
.PHONY: hub-eco
hub-eco: $(HUB_BUILD)/eco.odb
HUB_FINAL_FROM ?= eco
$(HUB_BUILD)/eco.odb : $(HUB_BUILD)/route.odb $(HUB_BUILD)/stamps/eco.sha
	$(HUB_OPENROAD) $(HUB_FLOW)/extract_route.tcl > $(HUB_BUILD)/extract_route.log 2>&1 || { tail -40 $(HUB_BUILD)/extract_route.log; exit 1; }
	$(HUB_OPENROAD) $(HUB_FLOW)/eco_hold.tcl > $(HUB_BUILD)/eco_hold.log 2>&1 || { tail -40 $(HUB_BUILD)/eco_hold.log; exit 1; }
	grep '^eco:' $(HUB_BUILD)/eco_hold.log
	openroad -no_init -no_splash -exit -threads $(HUB_ECO_THREADS) $(HUB_FLOW)/eco.tcl > $(HUB_BUILD)/eco.log 2>&1 || { tail -40 $(HUB_BUILD)/eco.log; exit 1; }
	grep '^eco:' $(HUB_BUILD)/eco.log

$(HUB_BUILD)/final.odb $(HUB_BUILD)/final.def &: $(HUB_BUILD)/$(HUB_FINAL_FROM).odb $(HUB_BUILD)/stamps/final.sha
	HUB_FINAL_FROM=$(HUB_FINAL_FROM) $(HUB_OPENROAD) $(HUB_FLOW)/final.tcl > $(HUB_BUILD)/final.log 2>&1 || { tail -40 $(HUB_BUILD)/final.log; exit 1; }
	grep '^final:' $(HUB_BUILD)/final.log

# The slice's own GDS replaces its abstract in the stream.
$(HUB_BUILD)/final.gds : $(HUB_BUILD)/final.def $(HUB_BUILD)/stamps/gds.sha
	cd $(HUB_ROOT) && DEF=$(HUB_BUILD)/final.def TOP=lbist_hub GDS=$@ EXTRA_LEFS=$(HUB_SLICE_LEF) \
	  EXTRA_GDS=build/lbist_slice/final.gds klayout -b -r flow/common/stream_gds.py > $(HUB_BUILD)/stream.log 2>&1 || { tail -20 $(HUB_BUILD)/stream.log; exit 1; }
	grep '^stream:' $(HUB_BUILD)/stream.log

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates,
# so that a fresh checkout reuses the databases of an unchanged flow.
$(HUB_BUILD)/stamps/synth.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_RTL) $(HUB_FLOW)/config.mk $(HUB_FUNC_SDC) $(HUB_SLICE_LEF) $(HUB_SLICE_LIB_SS)

$(HUB_BUILD)/stamps/floorplan.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_FLOW)/floorplan.tcl $(HUB_STAGE_TCL) $(HUB_SLICE_LEF)

$(HUB_BUILD)/stamps/pdn.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_FLOW)/pdn.tcl

$(HUB_BUILD)/stamps/place.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_FLOW)/place.tcl $(HUB_FLOW)/scan.tcl $(HUB_FLOW)/flow_mode.tcl $(HUB_ROOT)/flow/common/scan.tcl \
	  $(HUB_ROOT)/flow/common/pins.tcl $(HUB_ROOT)/flow/common/checks.tcl \
	  $(HUB_SLICE_LIB_SS) $(HUB_SLICE_LIB_FF)

$(HUB_BUILD)/stamps/cts.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_FLOW)/cts.tcl $(HUB_FLOW)/htree.tcl $(HUB_FLOW)/critical_nets.tcl $(HUB_CLOCK_TCL) \
	  $(HUB_SLICE_LIB_SS) $(HUB_SLICE_LIB_FF) $(HUB_SLICE_ABSTRACT)/insertion_ss.txt $(HUB_SLICE_ABSTRACT)/insertion_ff.txt

$(HUB_BUILD)/stamps/hold.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_FLOW)/hold.tcl $(HUB_FLOW)/flow_mode.tcl $(HUB_FLOW)/load.tcl $(HUB_FLOW)/critical_nets.tcl $(HUB_FLOW)/clock_report.tcl $(HUB_FLOW)/detours.tcl

$(HUB_BUILD)/stamps/grt.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_FLOW)/route_global.tcl $(HUB_FLOW)/critical_nets.tcl $(HUB_FLOW)/detours.tcl $(HUB_CLOCK_TCL)

$(HUB_BUILD)/stamps/route.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_FLOW)/route_detail.tcl

$(HUB_BUILD)/stamps/eco.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_FLOW)/eco.tcl $(HUB_FLOW)/eco_route.tcl $(HUB_FLOW)/eco_hold.tcl $(HUB_FLOW)/extract_route.tcl $(HUB_FLOW)/critical_nets.tcl $(HUB_ROOT)/flow/common/eco.tcl $(HUB_FLOW)/load.tcl $(HUB_FLOW)/flow_mode.tcl
$(HUB_BUILD)/stamps/final.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_FLOW)/final.tcl $(HUB_FLOW)/clock_report.tcl

$(HUB_BUILD)/stamps/gds.sha: FORCE
	@bash $(HUB_ROOT)/scripts/stamp.sh $@ $(HUB_ROOT)/flow/common/stream_gds.py $(HUB_ROOT)/build/lbist_slice/final.gds

# PICTURE OF THE ASSEMBLED HUB
# M5 to M7 over the outlines, so the slices' top layer, the spine's routing
# and the H-tree's M6 and M7 show.
hub-image-final: $(HUB_BUILD)/final.gds
	cd $(HUB_ROOT) && GDS=$< PNG=$(HUB_BUILD)/reports/final.png SHOW_LAYERS="50 60 70" IMAGE_SIZE=1200x620 \
	  klayout -b -r flow/lbist_slice/image_final.py
