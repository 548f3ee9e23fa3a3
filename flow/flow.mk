FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD = $(PROJECT_DIR)/build/flow
FLOW_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no scan twin.
# The platform's *xp* pattern also bars the HB delay cells, which hold repair needs far fewer of than BUFx2,
# so the other xp cells are named by their drive.
FLOW_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
                SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_VARIANT=base \
       OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)
ORFS_CORE = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/pdec_core/config.mk WORK_HOME=$(FLOW_BUILD)/pdec_core
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/dory_pdec/config.mk WORK_HOME=$(FLOW_BUILD)/dory_pdec \
           PARTITION_VIEWS=$(CORE_VIEWS)

CORE_RESULTS = $(FLOW_BUILD)/pdec_core/results/asap7/pdec_core/base
TOP_RESULTS = $(FLOW_BUILD)/dory_pdec/results/asap7/dory_pdec/base
CORE_VIEWS = $(FLOW_BUILD)/pdec_core/views

.PHONY: synth-pdec_core floorplan-pdec_core place-pdec_core cts-pdec_core route-pdec_core final-pdec_core
.PHONY: eco-pdec_core views-pdec_core synth-dory_pdec floorplan-dory_pdec place-dory_pdec cts-dory_pdec route-dory_pdec
.PHONY: final-dory_pdec views-dory_pdec handoff
.PHONY: ci-place check-floorplan ir-floorplan timing-pdec_core timing-dory_pdec flow-clean

# partition
synth-pdec_core:
	$(ORFS_CORE) $(CORE_RESULTS)/1_2_yosys.v

floorplan-pdec_core: synth-pdec_core
	$(ORFS_CORE) floorplan

place-pdec_core: floorplan-pdec_core
	$(ORFS_CORE) place

cts-pdec_core: place-pdec_core
	$(ORFS_CORE) cts

route-pdec_core: cts-pdec_core
	$(ORFS_CORE) route

final-pdec_core: route-pdec_core
	$(ORFS_CORE) finish

# The last violations are repaired by an ECO on the routed database, in a variant of its own, which then
# takes the flow's final report and GDS. Its database is the partition's final one: the views, the top and
# sign-off read it. It runs again only when the base variant's layout is newer. Its via cells take the
# partition's name, because the top's GDS merge would otherwise add them to its own vias of the same name
# (21,936 M5.AUX.3 markers in the first top with the narrowed partition).
CORE_FINAL = $(FLOW_BUILD)/pdec_core/results/asap7/pdec_core/eco
eco-pdec_core: final-pdec_core
	if [ ! -f $(CORE_FINAL)/6_final.gds ] || [ $(CORE_RESULTS)/6_1_fill.odb -nt $(CORE_FINAL)/6_final.gds ]; then \
	  mkdir -p $(CORE_FINAL) && \
	  cp $(CORE_RESULTS)/6_1_fill.odb $(CORE_RESULTS)/6_1_fill.sdc $(CORE_FINAL)/ && \
	  $(ORFS_CORE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_SPEF=$(CORE_RESULTS)/6_final.spef ECO_CLOCK_SLEW=60 && \
	  $(ORFS_CORE) FLOW_VARIANT=eco do-6_report && \
	  cp $(CORE_FINAL)/6_1_fill.sdc $(CORE_FINAL)/6_final.sdc && \
	  $(ORFS_CORE) FLOW_VARIANT=eco do-gds && \
	  klayout -zz -r $(FLOW_DIR)/scripts/gds_prefix.py -rd gds=$(CORE_FINAL)/6_final.gds -rd prefix=pdec_core_; \
	fi

# The top reads the partition as a macro. Each corner's view is written in a session of its own, because a
# session with both corners loaded gives the fast view the slow clock-to-output.
VIEW_STAGE ?= 6_final
VIEW_TARGET = $(if $(filter 6_final,$(VIEW_STAGE)),eco-pdec_core,$(if $(filter 4_cts,$(VIEW_STAGE)),cts-pdec_core,place-pdec_core))
VIEW_VARIANT = $(if $(filter 6_final,$(VIEW_STAGE)),eco,base)
views-pdec_core: $(VIEW_TARGET)
	$(ORFS_CORE) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(CORE_VIEWS)
	$(ORFS_CORE) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(CORE_VIEWS)
	$(ORFS_CORE) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_typ CORNERS=typ VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(CORE_VIEWS)

# top
synth-dory_pdec:
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v

floorplan-dory_pdec: synth-dory_pdec views-pdec_core
	$(ORFS_TOP) floorplan

place-dory_pdec: floorplan-dory_pdec
	$(ORFS_TOP) place

cts-dory_pdec: place-dory_pdec
	$(ORFS_TOP) cts

route-dory_pdec: cts-dory_pdec
	$(ORFS_TOP) route

final-dory_pdec: route-dory_pdec
	$(ORFS_TOP) finish

# the top's abstract, with both rails and ground as pins
TOP_VIEWS = $(FLOW_BUILD)/dory_pdec/views
views-dory_pdec: final-dory_pdec
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl RUN_LOG_NAME_STEM=views_top_slow \
	  CORNERS=slow VIEW_DIR=$(TOP_VIEWS)
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl RUN_LOG_NAME_STEM=views_top_fast \
	  CORNERS=fast VIEW_DIR=$(TOP_VIEWS)

# hand-off to chip integration
HANDOFF = $(PROJECT_DIR)/build/handoff
handoff: views-dory_pdec
	mkdir -p $(HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/dory_pdec.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/dory_pdec.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/dory_pdec.spef
	cp $(TOP_VIEWS)/dory_pdec.lef $(TOP_VIEWS)/dory_pdec_*.lib $(HANDOFF)/
	cp $(CORE_FINAL)/6_final.gds $(HANDOFF)/pdec_core.gds
	cp $(CORE_FINAL)/6_final.v $(HANDOFF)/pdec_core.v
	cp $(CORE_FINAL)/6_final.spef $(HANDOFF)/pdec_core.spef
	cp $(CORE_VIEWS)/pdec_core.lef $(CORE_VIEWS)/pdec_core_*.lib $(HANDOFF)/
	cp $(PROJECT_DIR)/constraints/dory_pdec.func.sdc $(PROJECT_DIR)/constraints/dory_pdec.shift.sdc $(HANDOFF)/
	cp $(PROJECT_DIR)/power/dory_pdec.upf $(HANDOFF)/

# static drop of both floorplan grids, and the bumps' feed points for sign-off
ir-floorplan: floorplan-pdec_core floorplan-dory_pdec
	$(ORFS_CORE) run RUN_SCRIPT=$(FLOW_DIR)/pdec_core/ir.tcl RUN_LOG_NAME_STEM=ir_floorplan
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/dory_pdec/ir.tcl RUN_LOG_NAME_STEM=ir_floorplan

# placed timing by module
timing-pdec_core: place-pdec_core
	$(ORFS_CORE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed REPORT_STAGE=3_place

timing-dory_pdec: place-dory_pdec
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed REPORT_STAGE=3_place

# continuous integration: the partition through global placement, then its checks
ci-place: synth-pdec_core
	$(ORFS_CORE) $(CORE_RESULTS)/3_3_place_gp.odb
	$(ORFS_CORE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

# The check reads the databases through OpenROAD's Python. By default it takes CI's scope, the partition at
# global placement; CHECK_STAGE=3_place CHECK_LEVELS="pdec_core dory_pdec" checks both placed levels.
CHECK_STAGE ?= 3_3_place_gp
CHECK_LEVELS ?= pdec_core
check-floorplan:
	openroad -python -exit $(PROJECT_DIR)/tests/flow/check_floorplan.py --build $(FLOW_BUILD) \
	  --stage $(CHECK_STAGE) --levels $(CHECK_LEVELS)

flow-clean:
	rm -rf $(FLOW_BUILD)/pdec_core $(FLOW_BUILD)/dory_pdec
