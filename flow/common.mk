include $(PROJECT_DIR)/flow/floorplan.mk

export PLATFORM = asap7

# sources, from the checkout or from a copy of it under RTL_ROOT
RTL_ROOT ?= $(PROJECT_DIR)
RTL_LIST = $(RTL_ROOT)/rtl/files.f
ifneq ($(wildcard $(RTL_LIST)),)
  RTL_FILES = $(addprefix $(RTL_ROOT)/,$(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_LIST)))
else
  RTL_FILES = $(sort $(wildcard $(RTL_ROOT)/rtl/lib/*.sv $(RTL_ROOT)/rtl/core/*.sv \
                                $(RTL_ROOT)/rtl/top/*.sv $(RTL_ROOT)/rtl/dory_pdec.sv))
endif
export VERILOG_FILES ?= $(filter-out $(RTL_ROOT)/rtl/models/%,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang

# libraries
# LVT first gives the flops and the clock tree, RVT brings the kit's clock gate
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
# State machines keep the RTL's encoding (no FSM pass), so that the proof against the RTL pairs every register.
export SYNTH_ARGS = -noabc -nofsm

# floorplan and placement
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Margins for what routing and extraction take away after the flow's last repair: route-1 lost 30 ps of setup
# and 12 ps of hold, and its slews reached 0.40 ns against sign-off's 0.32 ns.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# final report
# The flow's own drop analysis is skipped, because sign-off runs IR with the bumps as feed points.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
