PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/synth/sources.mk

export PLATFORM = asap7
export DESIGN_NAME = memory_tile
export DESIGN_NICKNAME = memory_tile

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export VERILOG_FILES = $(call design_sources,memory_tile)
export SDC_FILE = $(PROJECT_ROOT)/constraints/memory_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1017.2
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
# The area script of ORFS maps for delay against the clock period
export ABC_AREA = 1

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
