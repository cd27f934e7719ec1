# The hand-off rules run in a make of their own, which reads none of the
# flow's rules, so that the final files are taken as they stand and no flow
# stamp can rebuild a level.
HANDOFF_TARGETS := handoff handoff-sdc handoff-check handoff-check-bad handoff-clock-path
.PHONY: $(HANDOFF_TARGETS)

ifndef HANDOFF_ALONE
$(HANDOFF_TARGETS):
	$(MAKE) --no-print-directory -f scripts/handoff.mk HANDOFF_ALONE=1 $@
else

HANDOFF_FROM     ?= build
HANDOFF_RUN      ?= $(HANDOFF_FROM)
HANDOFF_OUT      ?= build/handoff
HANDOFF_CORNERS  := ss tt ff
HANDOFF_MODES    := func shift
HANDOFF_SLICE    := $(HANDOFF_OUT)/lbist_slice
HANDOFF_HUB      := $(HANDOFF_OUT)/lbist_hub
HANDOFF_WORK     := $(HANDOFF_OUT)/work
HANDOFF_OPENROAD  = openroad -no_init -no_splash -exit -threads 4
HANDOFF_STA       = sta -no_init -exit -threads 4
export FLOW_HOME ?= /opt/orfs/flow

HANDOFF_VIEWS := \
	$(foreach level,lbist_slice lbist_hub,\
	  $(foreach kind,gds lef v spef,$(HANDOFF_OUT)/$(level)/$(level).$(kind)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(level)/$(level)_$(corner).lib) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(level)/$(level).$(mode).sdc))

# A missing final file stops the views here. As a prerequisite of a pattern
# rule it would only make that rule not apply, and make would take earlier
# views as up to date.
HANDOFF_FINALS := $(foreach level,lbist_slice lbist_hub,$(foreach kind,odb gds v spef,$(HANDOFF_FROM)/$(level)/final.$(kind)))
ifneq ($(filter handoff handoff-sdc,$(MAKECMDGOALS)),)
ifneq ($(filter-out $(wildcard $(HANDOFF_FINALS)),$(HANDOFF_FINALS)),)
$(error missing final files: $(filter-out $(wildcard $(HANDOFF_FINALS)),$(HANDOFF_FINALS)))
endif
endif

# The latency files are named here as well: reached only through the SDCs'
# pattern rule, make would not chain a second pattern rule to them, and a
# clean build stopped with no rule for the SDCs.
HANDOFF_LATENCIES := $(foreach level,lbist_slice lbist_hub,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/latency/$(level).$(mode).$(corner).lat)))

handoff: $(HANDOFF_LATENCIES) $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_SLICE) $(HANDOFF_HUB)

# COPIES
$(HANDOFF_SLICE)/lbist_slice.% : $(HANDOFF_FROM)/lbist_slice/final.%
	mkdir -p $(@D)
	cp $< $@

# The hub's final GDS already holds the slices' own layout, which the stream
# step merges in and handoff-check reads back.
$(HANDOFF_HUB)/lbist_hub.% : $(HANDOFF_FROM)/lbist_hub/final.%
	mkdir -p $(@D)
	cp $< $@

# SLICE VIEWS
# One session a corner, each from the SDC without port drivers. The LEF comes
# with SS.
$(HANDOFF_SLICE)/lbist_slice_%.lib : $(HANDOFF_FROM)/lbist_slice/final.odb $(HANDOFF_FROM)/lbist_slice/final.spef
	mkdir -p $(HANDOFF_WORK)
	SLICE_CORNER=$* SLICE_ABSTRACT_SOURCE=final SLICE_ABSTRACT_FROM=$(HANDOFF_FROM)/lbist_slice \
	  SLICE_ABSTRACT_OUT=$(HANDOFF_SLICE) SLICE_MACRO_VIEWS=$(HANDOFF_FROM)/views SLICE_TT_VIEWS=$(HANDOFF_WORK)/views \
	  $(HANDOFF_OPENROAD) flow/lbist_slice/abstract.tcl > $(HANDOFF_WORK)/lbist_slice_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/lbist_slice_$*.log; exit 1; }
	tclsh scripts/handoff_lib_comment.tcl $@ lbist_slice $*

$(HANDOFF_SLICE)/lbist_slice.lef : $(HANDOFF_SLICE)/lbist_slice_ss.lib
	test -s $@

# HUB VIEWS
# Against the slice views above, one corner a session.
HANDOFF_HUB_ENV = HUB_ROOT=$(CURDIR) HUB_FUNC_SDC=$(CURDIR)/constraints/lbist_hub.func.sdc \
	HUB_BUILD=$(abspath $(HANDOFF_FROM)/lbist_hub) \
	HUB_SLICE_LEF=$(abspath $(HANDOFF_SLICE)/lbist_slice.lef) \
	HUB_SLICE_LIB_SS=$(abspath $(HANDOFF_SLICE)/lbist_slice_ss.lib) \
	HUB_SLICE_LIB_TT=$(abspath $(HANDOFF_SLICE)/lbist_slice_tt.lib) \
	HUB_SLICE_LIB_FF=$(abspath $(HANDOFF_SLICE)/lbist_slice_ff.lib)

$(HANDOFF_HUB)/lbist_hub_%.lib : $(HANDOFF_FROM)/lbist_hub/final.odb $(HANDOFF_FROM)/lbist_hub/final.spef \
	  $(HANDOFF_SLICE)/lbist_slice.lef $(HANDOFF_SLICE)/lbist_slice_%.lib
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_HUB_ENV) HUB_CORNER=$* HUB_HANDOFF_OUT=$(abspath $(HANDOFF_HUB)) \
	  $(HANDOFF_OPENROAD) flow/lbist_hub/handoff.tcl > $(HANDOFF_WORK)/lbist_hub_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/lbist_hub_$*.log; exit 1; }
	tclsh scripts/handoff_lib_comment.tcl $@ lbist_hub $*

$(HANDOFF_HUB)/lbist_hub.lef : $(HANDOFF_HUB)/lbist_hub_ss.lib
	test -s $@

# SDC
# Each level's reference registers and their clock arrivals are read at each
# corner with the project's SDC, drivers included, and written into a copy of
# that SDC that reads on its own.
.SECONDEXPANSION:

# The SS session picks the reference registers, and the TT and FF sessions
# keep them.
HANDOFF_KEPT = $(if $(filter ss,$(word 2,$(parts))),,HANDOFF_KEEP=$(patsubst %.$(word 2,$(parts)).lat,%.ss.lat,$@))

$(HANDOFF_WORK)/latency/lbist_slice.%.lat : $(HANDOFF_FROM)/lbist_slice/final.odb $(HANDOFF_FROM)/lbist_slice/final.spef \
	  $(HANDOFF_SLICE)/lbist_slice_tt.lib constraints/handoff/measure.tcl \
	  $$(if $$(filter ss,$$(lastword $$(subst ., ,$$*))),,$(HANDOFF_WORK)/latency/lbist_slice.$$(firstword $$(subst ., ,$$*)).ss.lat)
	mkdir -p $(@D)
	$(eval parts := $(subst ., ,$*))
	HANDOFF_LEVEL=lbist_slice HANDOFF_MODE=$(word 1,$(parts)) HANDOFF_CORNER=$(word 2,$(parts)) \
	  HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_LATENCY=$@ $(HANDOFF_KEPT) \
	  HANDOFF_MACRO_VIEWS=$(if $(filter tt,$(word 2,$(parts))),$(HANDOFF_WORK)/views,$(HANDOFF_FROM)/views) \
	  $(HANDOFF_OPENROAD) constraints/handoff/measure.tcl > $(@:.lat=.log) 2>&1 || { tail -30 $(@:.lat=.log); exit 1; }

$(HANDOFF_WORK)/latency/lbist_hub.%.lat : $(HANDOFF_FROM)/lbist_hub/final.odb $(HANDOFF_FROM)/lbist_hub/final.spef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/lbist_slice_$(corner).lib) constraints/handoff/measure.tcl \
	  $$(if $$(filter ss,$$(lastword $$(subst ., ,$$*))),,$(HANDOFF_WORK)/latency/lbist_hub.$$(firstword $$(subst ., ,$$*)).ss.lat)
	mkdir -p $(@D)
	$(eval parts := $(subst ., ,$*))
	$(HANDOFF_HUB_ENV) HANDOFF_LEVEL=lbist_hub HANDOFF_MODE=$(word 1,$(parts)) HANDOFF_CORNER=$(word 2,$(parts)) \
	  HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_LATENCY=$@ $(HANDOFF_KEPT) \
	  $(HANDOFF_OPENROAD) constraints/handoff/measure.tcl > $(@:.lat=.log) 2>&1 || { tail -30 $(@:.lat=.log); exit 1; }

$(HANDOFF_OUT)/%.sdc : constraints/$$(notdir $$*).sdc constraints/handoff/generate.tcl \
	  $$(foreach corner,$$(HANDOFF_CORNERS),$(HANDOFF_WORK)/latency/$$(notdir $$*).$$(corner).lat)
	tclsh constraints/handoff/generate.tcl $(subst ., ,$(notdir $*)) $(HANDOFF_RUN) $@ $(wordlist 3,5,$^)

# The committed copies beside the generator, from the same views.
handoff-sdc: $(foreach level,lbist_slice lbist_hub,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(level)/$(level).$(mode).sdc))
	cp $^ constraints/handoff/

# READ-BACK CHECK
# Each level's views once: LEF and GDS in KLayout, then the Liberty, the
# netlist, the SPEF and each mode's SDC in sta, at each corner. It proves that the views load
# and no more. A missing, empty or unreadable view fails it.
HANDOFF_CHECK_FROM   ?= $(HANDOFF_OUT)
HANDOFF_CHECK_LEVELS ?= lbist_slice lbist_hub
HANDOFF_CHECK_LOGS   ?= $(HANDOFF_OUT)/check
# Each mode is timed at each corner, with the kit's libraries and the
# slice's view of that corner and the one SPEF.
HANDOFF_CHECK_CORNERS ?= ss tt ff

handoff-check:
	mkdir -p $(HANDOFF_CHECK_LOGS)
	status=0; \
	for level in $(HANDOFF_CHECK_LEVELS); do \
	  log=$(HANDOFF_CHECK_LOGS)/$$level.layout.log; \
	  blocks=; [ $$level = lbist_hub ] && blocks=lbist_slice; \
	  HANDOFF_LEVEL=$$level HANDOFF_DIR=$(HANDOFF_CHECK_FROM) HANDOFF_BLOCKS=$$blocks \
	    klayout -b -r scripts/handoff_layout.py > $$log 2>&1 || status=1; \
	  grep -q "^handoff-check layout $$level: pass$$" $$log || status=1; \
	  grep '^FAIL\|^lef\|^gds\|^handoff-check\|rror' $$log; \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CHECK_CORNERS); do \
	      log=$(HANDOFF_CHECK_LOGS)/$$level.$$mode.$$corner.log; \
	      HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_CHECK_FROM) \
	        $(HANDOFF_STA) scripts/handoff_check.tcl > $$log 2>&1 || status=1; \
	      grep -q "^handoff-check $$level $$mode $$corner: pass$$" $$log || status=1; \
	      grep '^FAIL\|^read \|^spef\|^lbist_.*pins\|^Startpoint\|^Endpoint\|slack (\|^handoff-check\|^Error' $$log; \
	    done; \
	  done; \
	done; \
	exit $$status

# HUB VIEW'S CLOCK TREE PATH
# Prints the path recorded in the hub's SS view beside the underated clock
# arrivals at the slices' clk pins and at the top's own clock pins.
handoff-clock-path:
	HUB_ROOT=$(CURDIR) HUB_BUILD=$(HANDOFF_FROM)/lbist_hub HUB_VIEW=$(HANDOFF_HUB)/lbist_hub_ss.lib \
	  HUB_SLICE_LEF=$(HANDOFF_SLICE)/lbist_slice.lef HUB_SLICE_LIB_SS=$(HANDOFF_SLICE)/lbist_slice_ss.lib \
	  HUB_FUNC_SDC=$(CURDIR)/constraints/lbist_hub.func.sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_clock_path.tcl > $(HANDOFF_WORK)/clock_path.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/clock_path.log; exit 1; }
	grep '^slice clk\|^top clock\|^view ' $(HANDOFF_WORK)/clock_path.log

# BAD INPUTS
# Scratch copies of the slice's views, each with one view spoiled: an empty
# SPEF, a SPEF cut after its first 100 nets, a Liberty view cut in half and a
# GDS cut short. The check must fail on each, for that view.
HANDOFF_BAD := $(HANDOFF_OUT)/bad

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	for case in empty_spef cut_spef cut_liberty cut_gds; do \
	  mkdir -p $(HANDOFF_BAD)/$$case/lbist_slice; \
	  for file in $(abspath $(HANDOFF_SLICE))/*; do ln -s $$file $(HANDOFF_BAD)/$$case/lbist_slice/; done; \
	done
	rm $(HANDOFF_BAD)/empty_spef/lbist_slice/lbist_slice.spef
	touch $(HANDOFF_BAD)/empty_spef/lbist_slice/lbist_slice.spef
	rm $(HANDOFF_BAD)/cut_spef/lbist_slice/lbist_slice.spef
	awk '{print} /^\*END/ {nets++} nets == 100 {exit}' $(HANDOFF_SLICE)/lbist_slice.spef \
	  > $(HANDOFF_BAD)/cut_spef/lbist_slice/lbist_slice.spef
	rm $(HANDOFF_BAD)/cut_liberty/lbist_slice/lbist_slice_tt.lib
	head -c $$(( $$(stat -c %s $(HANDOFF_SLICE)/lbist_slice_tt.lib) / 2 )) $(HANDOFF_SLICE)/lbist_slice_tt.lib \
	  > $(HANDOFF_BAD)/cut_liberty/lbist_slice/lbist_slice_tt.lib
	rm $(HANDOFF_BAD)/cut_gds/lbist_slice/lbist_slice.gds
	head -c 1000000 $(HANDOFF_SLICE)/lbist_slice.gds > $(HANDOFF_BAD)/cut_gds/lbist_slice/lbist_slice.gds
	status=0; \
	for case in empty_spef:'^FAIL parasitics' cut_spef:'^FAIL parasitics: .* drivers unannotated' cut_liberty:'^FAIL timing view lbist_slice_tt.lib' cut_gds:'^FAIL .*lbist_slice.gds'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  $(MAKE) --no-print-directory -f scripts/handoff.mk HANDOFF_ALONE=1 handoff-check HANDOFF_CHECK_LEVELS=lbist_slice HANDOFF_CHECK_CORNERS=ss \
	    HANDOFF_CHECK_FROM=$(HANDOFF_BAD)/$$name HANDOFF_CHECK_LOGS=$(HANDOFF_BAD)/$$name/logs > $(HANDOFF_BAD)/$$name.log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "$$expected" $(HANDOFF_BAD)/$$name.log; then \
	    echo "$$name: fails as it must: $$(grep -m1 "$$expected" $(HANDOFF_BAD)/$$name.log)"; \
	  else \
	    echo "$$name: NOT FAILED as expected (exit $$result)"; status=1; \
	  fi; \
	done; \
	exit $$status

endif
