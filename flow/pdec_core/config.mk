export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = pdec_core
export DESIGN_NICKNAME = pdec_core

# synthesis
export SDC_FILE = $(PROJECT_DIR)/constraints/pdec_core.flow.sdc
export FLOW_SDC = $(SDC_FILE)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = $(PARTITION_CORE_AREA)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pdec_core/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pdec_core/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdec_core/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_vias.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
# every chain ends on a flop that core_rst clears, since the clamps open while it holds (scan_stitch.tcl)
export SCAN_RESET = core_rst

# Five signal pins beside a path memory ended at up to 0.464 ns after extraction at a slew margin of 20 percent
# (signoff-2).
export SLEW_MARGIN = 30

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt_layers.tcl
# leaf clock pins that the global route takes round a memory get a buffer of their own before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt_clock_split.tcl
export GRT_CLOCK_SLEW = 50
