PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = lbist_hub
export DESIGN_NICKNAME = lbist_hub
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/hub/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/lbist_hub.func.sdc

# The slice is a hardened block: its early abstract stands in for its RTL, which is left out.
HUB_SLICE_ABSTRACT ?= $(PROJECT_ROOT)/build/lbist_slice/abstract
HUB_SLICE_LEF ?= $(HUB_SLICE_ABSTRACT)/lbist_slice.lef
HUB_SLICE_LIB_SS ?= $(HUB_SLICE_ABSTRACT)/lbist_slice_ss.lib
export ADDITIONAL_LEFS = $(HUB_SLICE_LEF)
export ADDITIONAL_LIBS = $(HUB_SLICE_LIB_SS)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# The platform maps adders onto ripple chains of FAx1 and HAxp5, which took 900 ps of the wavefront's
# drop counters at SS, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
