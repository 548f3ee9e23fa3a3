export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = dory_pdec
export DESIGN_NICKNAME = dory_pdec

# synthesis
# The partition is synthesized on its own and joins the top as a macro.
export SDC_FILE = $(PROJECT_DIR)/constraints/dory_pdec.flow.sdc
export FLOW_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = pdec_core
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# table and partition
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/pdec_core/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/pdec_core.lef
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/pdec_core/results/asap7/pdec_core/eco/6_final.gds
TABLE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# The clock tree stage reads the views' tree copies (PARTITION_TREE=_tree), whose clock insertion is that of the
# partition's port-facing registers; every other stage reads the views themselves.
PARTITION_TREE ?=
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TABLE_LIB) $(PARTITION_VIEWS)/pdec_core_slow$(PARTITION_TREE).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TABLE_LIB) $(PARTITION_VIEWS)/pdec_core_fast$(PARTITION_TREE).lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TABLE_LIB) $(PARTITION_VIEWS)/pdec_core_typ.lib

# The partition's SRAM views serve synthesis only, where they let the blackboxed partition elaborate.
export ADDITIONAL_LIBS = $(TABLE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# floorplan
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_CORE_AREA)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/dory_pdec/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dory_pdec/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/dory_pdec/macros.tcl

# The macro placer still looks at the macros that the script fixed, and the full-width partition fits the core
# only without its halo.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(PROJECT_DIR)/flow/dory_pdec/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/dory_pdec/join_ground.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/dory_pdec/trim_edge.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/dory_pdec/post_place.tcl
export SCAN_CHAINS = clk 14 hclk 15

# The top's long strip nets into the partition's pins ended up to 8 ps over 0.32 ns after extraction at a
# margin of 20 percent (route-2).
export SLEW_MARGIN = 30
