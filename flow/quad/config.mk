PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/synth/sources.mk

export PLATFORM = asap7
export DESIGN_NAME = quad
export DESIGN_NICKNAME = quad

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export VERILOG_FILES = $(call design_sources,quad)
export SDC_FILE = $(PROJECT_ROOT)/constraints/quad.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1017.2
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
# The area script of ORFS maps for delay against the clock period
export ABC_AREA = 1
# The partitions are hardened on their own and enter the quad as macros
export SYNTH_BLACKBOXES = compute_tile memory_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth/partition_boxes.tcl

# MACROS
# The RTL list carries the partitions' SRAM wrappers, so the SRAM views are read although the quad places none
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
