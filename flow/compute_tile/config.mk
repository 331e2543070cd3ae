PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/synth/sources.mk

export PLATFORM = asap7
export DESIGN_NAME = compute_tile
export DESIGN_NICKNAME = compute_tile

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export VERILOG_FILES = $(call design_sources,compute_tile)
export SDC_FILE = $(PROJECT_ROOT)/constraints/compute_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1017.2
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
# The area script of ORFS maps for delay against the clock period
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
# Keeping every module apart cost 75 ps at synthesis, so modules under 1,000 gate equivalents merge into their parents
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
