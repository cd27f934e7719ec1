export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = lbist_slice
export PLATFORM    = asap7

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/lbist_slice.func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# SYNTHESIS
export CORNER          = WC
export ASAP7_USE_VT    = LVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1

# The stock adder map (FAx1, HAxp5) is slow at SS, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
