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

# Content stamps. ORFS runs a stage again when one of its own inputs is newer than its result, and it reads
# neither the project's hooks nor its settings. Each stage below keeps a stamp of those files' content beside
# its result. Where the stamp differs, or is missing, ORFS's clean target of that stage runs first, so that the
# stage and, by date, every later one run again. A change of date alone reruns nothing that ORFS would not.
stamped = \
	stamp=$$({ cat $(3); echo "$(FLOW_DONT_USE)"; } | sha256sum | cut -c1-64) && \
	if [ "$$(cat $(1).stamp 2>/dev/null)" != "$$stamp" ]; then rm -f $(1).stamp && $(2); fi && \
	$(4) && echo $$stamp > $(1).stamp

RTL_SOURCES = $(PROJECT_DIR)/rtl/files.f $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/rtl/*/*.sv))
SCRIPTS = $(FLOW_DIR)/scripts
CORE_SETTINGS = $(FLOW_DIR)/pdec_core/config.mk $(FLOW_DIR)/common.mk $(FLOW_DIR)/floorplan.mk \
                $(sort $(wildcard $(PROJECT_DIR)/constraints/pdec_core.*.sdc))
CORE_SYNTH_INPUTS = $(CORE_SETTINGS) $(SCRIPTS)/synth.tcl $(RTL_SOURCES)
CORE_FLOORPLAN_INPUTS = $(CORE_SETTINGS) $(FLOW_DIR)/pdec_core/pins.tcl $(FLOW_DIR)/pdec_core/macros.tcl \
                        $(FLOW_DIR)/pdec_core/pdn.tcl $(SCRIPTS)/pdn_vias.tcl $(SCRIPTS)/scan_swap.tcl \
                        $(SCRIPTS)/floorplan_util.tcl
CORE_PLACE_INPUTS = $(CORE_SETTINGS) $(SCRIPTS)/scan_stitch.tcl
CORE_CTS_INPUTS = $(CORE_SETTINGS) $(SCRIPTS)/pre_cts.tcl $(SCRIPTS)/post_cts.tcl $(SCRIPTS)/clock_util.tcl \
                  $(SCRIPTS)/clock_trim.tcl
CORE_ROUTE_INPUTS = $(CORE_SETTINGS) $(SCRIPTS)/grt_layers.tcl $(SCRIPTS)/grt_clock_split.tcl $(SCRIPTS)/clock_util.tcl
TOP_SETTINGS = $(FLOW_DIR)/dory_pdec/config.mk $(FLOW_DIR)/common.mk $(FLOW_DIR)/floorplan.mk \
               $(sort $(wildcard $(PROJECT_DIR)/constraints/dory_pdec.*.sdc))
TOP_SYNTH_INPUTS = $(TOP_SETTINGS) $(SCRIPTS)/synth.tcl $(RTL_SOURCES)
# the partition's views are read from the floorplan on, and their copies for the tree in the tree stage
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) $(FLOW_DIR)/dory_pdec/pins.tcl $(FLOW_DIR)/dory_pdec/macros.tcl \
                       $(FLOW_DIR)/dory_pdec/pdn.tcl $(FLOW_DIR)/dory_pdec/floorplan.tcl \
                       $(FLOW_DIR)/dory_pdec/join_ground.tcl $(SCRIPTS)/pdn_vias.tcl $(SCRIPTS)/scan_swap.tcl \
                       $(SCRIPTS)/floorplan_util.tcl $(CORE_VIEWS)/pdec_core.lef $(CORE_VIEWS)/pdec_core_slow.lib \
                       $(CORE_VIEWS)/pdec_core_typ.lib $(CORE_VIEWS)/pdec_core_fast.lib
TOP_PLACE_INPUTS = $(TOP_SETTINGS) $(FLOW_DIR)/dory_pdec/post_place.tcl $(FLOW_DIR)/dory_pdec/place_clamps.tcl \
                   $(FLOW_DIR)/dory_pdec/port_buffers.tcl $(SCRIPTS)/scan_stitch.tcl
TOP_CTS_INPUTS = $(TOP_SETTINGS) $(SCRIPTS)/pre_cts.tcl $(SCRIPTS)/post_cts.tcl $(SCRIPTS)/clock_util.tcl \
                 $(SCRIPTS)/clock_trim.tcl $(CORE_VIEWS)/pdec_core_slow.lib $(CORE_VIEWS)/pdec_core_fast.lib
TOP_ROUTE_INPUTS = $(TOP_SETTINGS) $(FLOW_DIR)/dory_pdec/trim_edge.tcl

CORE_RESULTS = $(FLOW_BUILD)/pdec_core/results/asap7/pdec_core/base
TOP_RESULTS = $(FLOW_BUILD)/dory_pdec/results/asap7/dory_pdec/base
CORE_VIEWS = $(FLOW_BUILD)/pdec_core/views

.PHONY: synth-pdec_core floorplan-pdec_core place-pdec_core cts-pdec_core route-pdec_core final-pdec_core
.PHONY: fill-pdec_core eco-pdec_core views-pdec_core synth-dory_pdec floorplan-dory_pdec place-dory_pdec cts-dory_pdec route-dory_pdec
.PHONY: final-dory_pdec views-dory_pdec handoff
.PHONY: ci-place check-floorplan ir-floorplan timing-pdec_core timing-dory_pdec tree-reports flow-clean

# partition
synth-pdec_core:
	$(call stamped,$(CORE_RESULTS)/1_synth,$(ORFS_CORE) clean_synth,$(CORE_SYNTH_INPUTS),$(ORFS_CORE) $(CORE_RESULTS)/1_2_yosys.v)

floorplan-pdec_core: synth-pdec_core
	$(call stamped,$(CORE_RESULTS)/2_floorplan,$(ORFS_CORE) clean_floorplan,$(CORE_FLOORPLAN_INPUTS),$(ORFS_CORE) floorplan)

place-pdec_core: floorplan-pdec_core
	$(call stamped,$(CORE_RESULTS)/3_place,$(ORFS_CORE) clean_place,$(CORE_PLACE_INPUTS),$(ORFS_CORE) place)

cts-pdec_core: place-pdec_core
	$(call stamped,$(CORE_RESULTS)/4_cts,$(ORFS_CORE) clean_cts,$(CORE_CTS_INPUTS),$(ORFS_CORE) cts)

route-pdec_core: cts-pdec_core
	$(call stamped,$(CORE_RESULTS)/5_route,$(ORFS_CORE) clean_route,$(CORE_ROUTE_INPUTS),$(ORFS_CORE) route)

final-pdec_core: route-pdec_core
	$(call stamped,$(CORE_RESULTS)/6_final,$(ORFS_CORE) clean_finish,$(CORE_SETTINGS),$(ORFS_CORE) finish)

# The last violations are repaired by an ECO on the routed database, in a variant of its own, which then
# takes the flow's final report and GDS; the base variant stops at its routed and filled database. The ECO
# first extracts that database and judges what it needs (eco_need.tcl): an SRAM clock pin on a leaf net, a
# clock pin over ECO_CLOCK_SLEW or negative slack needs new cells and wires, and so the ECO's repair and its
# detailed routing; otherwise the base layout goes to the sizing stage as it is. The ECO's detailed routing
# runs in sessions of its own, at most three, each from the ECO's globally routed database: after DRT-1231 the
# next one first unroutes the named cells' nets. The routed ECO runs again when the content of the base
# variant's layout, of its scripts or of its settings changes. A sizing stage then reads the limits
# against the parasitics of the ECO's final wires and changes drivers' cells without new wires (eco_size.tcl);
# it and everything after it run again when the content of the routed database or of its scripts changes. Its
# database is the partition's final one: the views, the top and sign-off read it. Its via cells take the
# partition's name, because the top's GDS merge would otherwise add them to its own vias of the same name
# (21,936 M5.AUX.3 markers in the first top with the narrowed partition).
# ECO_SIZE_MARGIN: the flow's extraction and sign-off's gave the same slews on signoff-5's database (0.3528 ns at
# the worst pin in both), so the margin covers rounding, not a difference of tools.
CORE_FINAL = $(FLOW_BUILD)/pdec_core/results/asap7/pdec_core/eco
# clock pins over this slew at SS (ps) get a buffer of their own; sign-off's limit is 60 ps at TT
ECO_CLOCK_SLEW = 60
# signal load pins over this slew at SS (ps), behind a driver inside it, get a buffer halfway along their wire;
# 90 percent of the library's 320 ps limit, the margin that the ECO's repair_design keeps
ECO_WIRE_SLEW = 288
ECO_ROUTE_INPUTS = $(CORE_RESULTS)/6_1_fill.odb $(CORE_RESULTS)/6_1_fill.sdc $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_need.tcl \
                   $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/clock_util.tcl $(SCRIPTS)/eco_size_util.tcl \
                   $(SCRIPTS)/route_check.tcl $(CORE_SETTINGS)
# the spread of the partition's register clock arrivals that the sizing stage's clock balance seeks, at SS with
# the late derate (ps): the flat check's target is 40 ps, and signoff-11's flat check read 49.0 ps where this
# extraction read 49.4 ps, so 6 ps are left for the other extraction and the top's clock
ECO_CLOCK_WINDOW = 34
ECO_SIZE_INPUTS = $(FLOW_DIR)/scripts/eco_size_extract.tcl $(FLOW_DIR)/scripts/eco_size.tcl \
                  $(FLOW_DIR)/scripts/eco_size_check.tcl $(FLOW_DIR)/scripts/eco_size_util.tcl \
                  $(FLOW_DIR)/scripts/route_check.tcl $(FLOW_DIR)/scripts/eco_clock_vt.tcl
fill-pdec_core: route-pdec_core
	$(call stamped,$(CORE_RESULTS)/6_1_fill,$(ORFS_CORE) clean_finish,$(CORE_SETTINGS),$(ORFS_CORE) $(CORE_RESULTS)/6_1_fill.odb $(CORE_RESULTS)/6_1_fill.sdc)

# the ECO's repair and its detailed routing, which writes the variant's 6_1_routed
# (ECO_ROUND_2 does the same from the routed database of a first round, against its own extraction)
ECO_ROUTE = $(call eco_route_round,6_1_fill,$(CORE_FINAL)/base.spef,)
ECO_ROUND_2 = $(call eco_route_round,6_1_round1,$(CORE_FINAL)/6_1_round1.spef,_round2)
eco_route_round = \
	rm -f $(CORE_FINAL)/eco_free_cells.txt && \
	$(ORFS_CORE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=eco$(3) \
	  ECO_INPUT=$(1) ECO_SPEF=$(2) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_WIRE_SLEW=$(ECO_WIRE_SLEW) && \
	for attempt in 1 2 3; do \
	  if $(ORFS_CORE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl \
	       RUN_LOG_NAME_STEM=eco_route$(3)_$$attempt ECO_FREE_CELLS=$(CORE_FINAL)/eco_free_cells.txt; then \
	    break; \
	  fi; \
	  if [ $$attempt = 3 ] || ! grep -q DRT-1231 $(FLOW_BUILD)/pdec_core/logs/asap7/pdec_core/eco/eco_route$(3)_$$attempt.log; then \
	    exit 1; \
	  fi; \
	done

# the sizing stage on the variant's 6_1_routed; it writes the variant's 6_1_fill
ECO_SIZE = \
	$(ORFS_CORE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_size_extract.tcl \
	  RUN_LOG_NAME_STEM=eco_size_extract && \
	$(ORFS_CORE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_size.tcl RUN_LOG_NAME_STEM=eco_size \
	  ECO_SIZE_MARGIN=3 ECO_SIZE_SLACK=10 ECO_CLOCK_WINDOW=$(ECO_CLOCK_WINDOW) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW)

# The base layout goes to the sizing stage as it is when eco_need.tcl finds nothing that needs new wires. When
# sizing then fails on it, the routed ECO runs after all, and sizing follows on its database. When sizing fails
# on the routed ECO's database, a second round of the ECO repairs that database against its own extraction and
# routes again (one round more at most): the first round repairs against the base layout's wires, and its
# detailed routing draws the nets near every change anew (signoff-9's ECO left a placement buffer at 314.9 ps
# against a target of 310.4 that no cell of its footprint met).
eco-pdec_core: fill-pdec_core
	route_stamp=$$({ cat $(ECO_ROUTE_INPUTS); echo "$(FLOW_DONT_USE) $(ECO_CLOCK_SLEW) $(ECO_WIRE_SLEW)"; } \
	  | sha256sum | cut -c1-64) && \
	if [ ! -f $(CORE_FINAL)/6_1_routed.odb ] || [ "$$(cat $(CORE_FINAL)/eco_route.stamp 2>/dev/null)" != "$$route_stamp" ]; then \
	  mkdir -p $(CORE_FINAL) && \
	  rm -f $(CORE_FINAL)/6_1_routed.odb $(CORE_FINAL)/eco_size.stamp $(CORE_FINAL)/eco_need.txt $(CORE_FINAL)/eco_route.stamp \
	    $(CORE_FINAL)/eco_free_cells.txt $(CORE_FINAL)/eco_routed $(CORE_FINAL)/eco_round2 && \
	  cp $(CORE_RESULTS)/6_1_fill.odb $(CORE_RESULTS)/6_1_fill.sdc $(CORE_FINAL)/ && \
	  $(ORFS_CORE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_need.tcl RUN_LOG_NAME_STEM=eco_need \
	    ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) && \
	  mv $(CORE_FINAL)/6_1_fill.spef $(CORE_FINAL)/base.spef && \
	  if grep -q '^size:' $(CORE_FINAL)/eco_need.txt; then \
	    cp $(CORE_FINAL)/6_1_fill.odb $(CORE_FINAL)/6_1_routed.odb && \
	    cp $(CORE_FINAL)/6_1_fill.sdc $(CORE_FINAL)/6_1_routed.sdc; \
	  elif grep -q '^route:' $(CORE_FINAL)/eco_need.txt; then \
	    $(ECO_ROUTE) && touch $(CORE_FINAL)/eco_routed; \
	  else \
	    echo "eco: no verdict in $(CORE_FINAL)/eco_need.txt"; exit 1; \
	  fi && \
	  echo $$route_stamp > $(CORE_FINAL)/eco_route.stamp; \
	fi
	stamp=$$({ cat $(CORE_FINAL)/6_1_routed.odb $(CORE_FINAL)/6_1_routed.sdc $(ECO_SIZE_INPUTS); echo "$(ECO_CLOCK_WINDOW) $(ECO_CLOCK_SLEW)"; } | sha256sum | cut -c1-64) && \
	if [ ! -f $(CORE_FINAL)/6_final.gds ] || [ "$$(cat $(CORE_FINAL)/eco_size.stamp 2>/dev/null)" != "$$stamp" ]; then \
	  rm -f $(CORE_FINAL)/eco_size.stamp $(CORE_FINAL)/6_final.gds && \
	  sized=1; { $(ECO_SIZE); } || sized=0; \
	  if [ $$sized = 0 ] && [ ! -f $(CORE_FINAL)/eco_routed ]; then \
	    echo "eco: sizing failed on the base layout; the routed ECO runs" && \
	    cp $(CORE_RESULTS)/6_1_fill.odb $(CORE_RESULTS)/6_1_fill.sdc $(CORE_FINAL)/ && \
	    rm -f $(CORE_FINAL)/6_1_routed.odb && \
	    { $(ECO_ROUTE); } && touch $(CORE_FINAL)/eco_routed || exit 1; \
	    sized=1; { $(ECO_SIZE); } || sized=0; \
	  fi; \
	  if [ $$sized = 0 ]; then \
	    if [ -f $(CORE_FINAL)/eco_round2 ]; then exit 1; fi; \
	    echo "eco: sizing failed on the ECO's routed database; a second round repairs it against its own extraction" && \
	    mv $(CORE_FINAL)/6_1_routed.odb $(CORE_FINAL)/6_1_round1.odb && \
	    mv $(CORE_FINAL)/6_1_routed.sdc $(CORE_FINAL)/6_1_round1.sdc && \
	    mv $(CORE_FINAL)/6_1_routed.spef $(CORE_FINAL)/6_1_round1.spef && \
	    { $(ECO_ROUND_2); } && touch $(CORE_FINAL)/eco_round2 || exit 1; \
	    { $(ECO_SIZE); } || exit 1; \
	  fi; \
	  stamp=$$({ cat $(CORE_FINAL)/6_1_routed.odb $(CORE_FINAL)/6_1_routed.sdc $(ECO_SIZE_INPUTS); echo "$(ECO_CLOCK_WINDOW) $(ECO_CLOCK_SLEW)"; } | sha256sum | cut -c1-64) && \
	  $(ORFS_CORE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_size_check.tcl \
	    RUN_LOG_NAME_STEM=eco_size_check && \
	  $(ORFS_CORE) FLOW_VARIANT=eco do-6_report && \
	  cp $(CORE_FINAL)/6_1_fill.sdc $(CORE_FINAL)/6_final.sdc && \
	  $(ORFS_CORE) FLOW_VARIANT=eco do-gds && \
	  klayout -zz -r $(FLOW_DIR)/scripts/gds_prefix.py -rd gds=$(CORE_FINAL)/6_final.gds -rd prefix=pdec_core_ && \
	  echo $$stamp > $(CORE_FINAL)/eco_size.stamp; \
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
	$(call stamped,$(TOP_RESULTS)/1_synth,$(ORFS_TOP) clean_synth,$(TOP_SYNTH_INPUTS),$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v)

floorplan-dory_pdec: synth-dory_pdec views-pdec_core
	$(call stamped,$(TOP_RESULTS)/2_floorplan,$(ORFS_TOP) clean_floorplan,$(TOP_FLOORPLAN_INPUTS),$(ORFS_TOP) floorplan)

place-dory_pdec: floorplan-dory_pdec
	$(call stamped,$(TOP_RESULTS)/3_place,$(ORFS_TOP) clean_place,$(TOP_PLACE_INPUTS),$(ORFS_TOP) place)

cts-dory_pdec: place-dory_pdec
	$(call stamped,$(TOP_RESULTS)/4_cts,$(ORFS_TOP) clean_cts,$(TOP_CTS_INPUTS),$(ORFS_TOP) cts PARTITION_TREE=_tree)

route-dory_pdec: cts-dory_pdec
	$(call stamped,$(TOP_RESULTS)/5_route,$(ORFS_TOP) clean_route,$(TOP_ROUTE_INPUTS),$(ORFS_TOP) route)

final-dory_pdec: route-dory_pdec
	$(call stamped,$(TOP_RESULTS)/6_final,$(ORFS_TOP) clean_finish,$(TOP_SETTINGS),$(ORFS_TOP) finish)

# the top's abstract, with both rails and ground as pins, and its Liberty views, one corner per session
TOP_VIEWS = $(FLOW_BUILD)/dory_pdec/views
views-dory_pdec: final-dory_pdec
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl RUN_LOG_NAME_STEM=views_top_slow \
	  CORNERS=slow VIEW_DIR=$(TOP_VIEWS)
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl RUN_LOG_NAME_STEM=views_top_fast \
	  CORNERS=fast VIEW_DIR=$(TOP_VIEWS)
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_top_views.tcl RUN_LOG_NAME_STEM=views_top_typ \
	  CORNERS=typ VIEW_DIR=$(TOP_VIEWS)

# Hand-off to chip integration. GDS and views come from the flow, netlists and parasitics from the last sign-off
# run of each level, so it runs after both and builds nothing of the layout. The reports of the project's own
# checks are taken from where those checks leave them. RUN names the run for the manifest, and RUN_COMMIT the
# commit that the run built, where the run did not record it.
HANDOFF = $(PROJECT_DIR)/build/handoff
HANDOFF_WORK = $(PROJECT_DIR)/build/handoff-work
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
RUN ?=
RUN_COMMIT ?=
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_FLAT = $(PROJECT_DIR)/build/flat/report
HANDOFF_IR_MAPS ?= $(foreach map,pdec_core_VDD_DEC pdec_core_VSS dory_pdec_VDD_DEC dory_pdec_VSS \
                     dory_pdec_VDD_AON rail_VDD_DEC rail_VDD_AON rail_VSS,$(PROJECT_DIR)/build/irsum/$(map).png)
HANDOFF_IR_TABLES ?= $(PROJECT_DIR)/build/irsum/worst_nodes.csv
HANDOFF_CLAMP_REPORT ?= $(PROJECT_DIR)/build/signoff-run/clamps.log
HANDOFF_POWERDOWN_REPORT ?= $(PROJECT_DIR)/build/signoff-run/fourstate.log
HANDOFF_POWERDOWN_GL_REPORT ?= $(PROJECT_DIR)/build/fourstate-gl/report.txt
HANDOFF_REPORTS = $(HANDOFF_IR_MAPS) $(HANDOFF_IR_TABLES) $(HANDOFF_CLAMP_REPORT) $(HANDOFF_POWERDOWN_REPORT) \
                  $(HANDOFF_POWERDOWN_GL_REPORT)

# sign-off names the ASAP7 corners SS, TT and FF, or WC, TC and BC
HANDOFF_CORNERS = slow:SS:WC typ:TT:TC fast:FF:BC
HANDOFF_PORTS = 223

handoff:
	if [ -z "$(RUN)" ]; then echo "handoff: no run name, give one as in make handoff RUN=signoff-4"; exit 1; fi
	if [ -z "$(RUN_COMMIT)" ] && [ ! -s $(PROJECT_DIR)/build/signoff-run/commit ]; then \
	  echo "handoff: the run recorded no commit in build/signoff-run/commit; give RUN_COMMIT"; exit 1; \
	fi
	if [ -z "$${PYTHON_EXE:-}" ]; then echo "handoff: PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; fi
	missing=0; \
	for file in $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/dory_pdec.lef $(TOP_VIEWS)/dory_pdec_slow.lib \
	    $(TOP_VIEWS)/dory_pdec_typ.lib $(TOP_VIEWS)/dory_pdec_fast.lib \
	    $(SIGNOFF_OUT)/pdec_core/report.json $(SIGNOFF_OUT)/pdec_core/layout/final.v \
	    $(SIGNOFF_OUT)/dory_pdec/report.json $(SIGNOFF_OUT)/dory_pdec/layout/final.v \
	    $(PROJECT_DIR)/power/dory_pdec.upf $(HANDOFF_REPORTS); do \
	  if [ ! -f "$$file" ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	for level in pdec_core dory_pdec; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    IFS=: read -r role name other <<< "$$corner"; \
	    found=0; \
	    for spef in $(SIGNOFF_OUT)/$$level/parasitics/{$$name,$$other}.spef; do \
	      if [ -f $$spef ]; then found=$$((found + 1)); fi; \
	    done; \
	    if [ $$found -ne 1 ]; then \
	      echo "handoff: expected one $$name or $$other SPEF in $(SIGNOFF_OUT)/$$level/parasitics, found $$found"; \
	      missing=1; \
	    fi; \
	  done; \
	done; \
	if [ $(words $(notdir $(HANDOFF_REPORTS))) -ne $(words $(sort $(notdir $(HANDOFF_REPORTS)))) ]; then \
	  echo "handoff: two reports share a file name: $(notdir $(HANDOFF_REPORTS))"; missing=1; \
	fi; \
	if [ $$missing -ne 0 ]; then exit 1; fi

	# A sign-off or view older than its layout belongs to an earlier build.
	for pair in pdec_core:$(CORE_FINAL)/6_final.odb dory_pdec:$(TOP_RESULTS)/6_final.odb; do \
	  level=$${pair%%:*}; \
	  if [ ! $(SIGNOFF_OUT)/$$level/report.json -nt $${pair#*:} ]; then \
	    echo "handoff: the sign-off run of $$level is older than its layout $${pair#*:}"; exit 1; \
	  fi; \
	done
	for view in $(TOP_VIEWS)/dory_pdec.lef $(TOP_VIEWS)/dory_pdec_slow.lib $(TOP_VIEWS)/dory_pdec_typ.lib \
	    $(TOP_VIEWS)/dory_pdec_fast.lib; do \
	  if [ ! $$view -nt $(TOP_RESULTS)/6_final.odb ]; then \
	    echo "handoff: $$view is older than the top's layout"; exit 1; \
	  fi; \
	done

	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/reports $(HANDOFF_WORK)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/dory_pdec.gds
	cp $(TOP_VIEWS)/dory_pdec.lef $(HANDOFF)/
	for corner in slow typ fast; do \
	  python3 $(FLOW_DIR)/scripts/liberty_supplies.py $(TOP_VIEWS)/dory_pdec_$$corner.lib \
	    $(HANDOFF)/dory_pdec_$$corner.lib || exit 1; \
	done
	for level in pdec_core dory_pdec; do \
	  cp $(SIGNOFF_OUT)/$$level/layout/final.v $(HANDOFF)/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    IFS=: read -r role name other <<< "$$corner"; \
	    for spef in $(SIGNOFF_OUT)/$$level/parasitics/{$$name,$$other}.spef; do \
	      if [ -f $$spef ]; then cp $$spef $(HANDOFF)/$${level}_$$role.spef; fi; \
	    done; \
	  done; \
	done
	cp $(PROJECT_DIR)/power/dory_pdec.upf $(HANDOFF)/
	cp $(HANDOFF_REPORTS) $(HANDOFF)/reports/

	# read-back of the abstract and the Liberty views in OpenROAD
	VIEW_TECH_LEF=$(HANDOFF_TECH_LEF) VIEW_CELL=dory_pdec VIEW_LEF=$(HANDOFF)/dory_pdec.lef \
	  VIEW_LIBS="$(HANDOFF)/dory_pdec_slow.lib $(HANDOFF)/dory_pdec_typ.lib $(HANDOFF)/dory_pdec_fast.lib" \
	  VIEW_SUPPLIES="VDD_AON POWER M9 VDD_DEC POWER M9 VSS GROUND M9" VIEW_PIN_COUNT=$(HANDOFF_PORTS) \
	  openroad -threads 1 -no_init -no_splash -exit $(FLOW_DIR)/scripts/read_views.tcl \
	  > $(HANDOFF)/reports/read_views.log 2>&1 || { cat $(HANDOFF)/reports/read_views.log; exit 1; }
	grep '^views:' $(HANDOFF)/reports/read_views.log

	# supply pins of the Liberty views, and a copy with one related power pin taken out, which must fail
	python3 $(FLOW_DIR)/scripts/check_liberty_supplies.py $(HANDOFF)/dory_pdec_slow.lib \
	  $(HANDOFF)/dory_pdec_typ.lib $(HANDOFF)/dory_pdec_fast.lib > $(HANDOFF)/reports/liberty.log 2>&1 \
	  || { cat $(HANDOFF)/reports/liberty.log; exit 1; }
	awk '/related_power_pin/ && !done { done = 1; next } { print }' $(HANDOFF)/dory_pdec_slow.lib \
	  > $(HANDOFF_WORK)/no_related_power.lib
	if python3 $(FLOW_DIR)/scripts/check_liberty_supplies.py $(HANDOFF_WORK)/no_related_power.lib \
	    > $(HANDOFF_WORK)/no_related_power.log 2>&1; then \
	  echo "handoff: the Liberty check passed a view with a signal pin that has no related power pin"; exit 1; \
	fi
	{ echo "control: a copy of dory_pdec_slow.lib with one related_power_pin taken out fails, as it must:"; \
	  grep FAIL $(HANDOFF_WORK)/no_related_power.log; } >> $(HANDOFF)/reports/liberty.log
	cat $(HANDOFF)/reports/liberty.log

	# the abstract against the GDS, and a copy with one pin moved by one M5 track, which must fail
	$${PYTHON_EXE} $(FLOW_DIR)/scripts/check_abstract_gds.py --lef $(HANDOFF)/dory_pdec.lef \
	  --gds $(HANDOFF)/dory_pdec.gds --cell dory_pdec --layer-map $(HANDOFF_LAYER_MAP) \
	  > $(HANDOFF)/reports/abstract_gds.log 2>&1 || { cat $(HANDOFF)/reports/abstract_gds.log; exit 1; }
	pitch=$$(awk '/^LAYER M5/ { layer = 1 } layer && $$1 == "PITCH" { print $$2; exit }' $(HANDOFF_TECH_LEF)); \
	awk -v pitch=$$pitch '$$1 == "PIN" && $$2 == "ahb_haddr[0]" { pin = 1 } \
	  pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + pitch); $$4 = sprintf("%.3f", $$4 + pitch); pin = 0 } \
	  { print }' $(HANDOFF)/dory_pdec.lef > $(HANDOFF_WORK)/moved_pin.lef
	if $${PYTHON_EXE} $(FLOW_DIR)/scripts/check_abstract_gds.py --lef $(HANDOFF_WORK)/moved_pin.lef \
	    --gds $(HANDOFF)/dory_pdec.gds --cell dory_pdec --layer-map $(HANDOFF_LAYER_MAP) \
	    > $(HANDOFF_WORK)/moved_pin.log 2>&1; then \
	  echo "handoff: the abstract check passed an abstract with ahb_haddr[0] moved by one track"; exit 1; \
	fi
	{ echo "control: a copy of the abstract with ahb_haddr[0] moved by one M5 track fails, as it must:"; \
	  grep FAIL $(HANDOFF_WORK)/moved_pin.log; } >> $(HANDOFF)/reports/abstract_gds.log
	grep -v '^abstract: [0-9]* shapes named' $(HANDOFF)/reports/abstract_gds.log

	# stand-alone constraints, read back against the helper's and flat timing's slacks
	bash $(FLOW_DIR)/scripts/handoff_sdc.sh $(HANDOFF) $(HANDOFF_WORK)/sdc $(SIGNOFF_OUT) $(HANDOFF_FLAT) $(RUN) \
	  > $(HANDOFF)/reports/sdc.log 2>&1 || { cat $(HANDOFF)/reports/sdc.log; exit 1; }
	cat $(HANDOFF)/reports/sdc.log

	# manifest, written last, so that a hand-off without one is incomplete
	run_commit="$(RUN_COMMIT)"; \
	if [ -z "$$run_commit" ]; then run_commit=$$(cat $(PROJECT_DIR)/build/signoff-run/commit); fi; \
	commit=$$(git -C $(PROJECT_DIR) rev-parse HEAD); \
	if ! git -C $(PROJECT_DIR) diff --quiet HEAD; then commit="$$commit with uncommitted changes"; fi; \
	for level in pdec_core dory_pdec; do \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(SIGNOFF_OUT)/$$level/report.json); \
	  declare "verdict_$$level=SIGNOFF $$verdict"; \
	done; \
	describe() { \
	  case $$1 in \
	    dory_pdec.gds) echo "GDS of the top with the partition merged in, SRAM cells empty" ;; \
	    dory_pdec.lef) echo "abstract of the top, VDD_AON, VDD_DEC and VSS pins on the M9 straps" ;; \
	    dory_pdec_*.lib) echo "Liberty model of the top at $$2, supplies as pg_pins by liberty_supplies.py" ;; \
	    pdec_core.v) echo "netlist of the partition, from its sign-off run ($$verdict_pdec_core)" ;; \
	    dory_pdec.v) echo "netlist of the top, from its sign-off run ($$verdict_dory_pdec)" ;; \
	    pdec_core_*.spef) echo "parasitics of the partition at $$2, from its sign-off run ($$verdict_pdec_core)" ;; \
	    dory_pdec_*.spef) echo "parasitics of the top at $$2, from its sign-off run ($$verdict_dory_pdec)" ;; \
	    dory_pdec_func_*.sdc) echo "constraints of the functional mode at $$2, stand-alone, by handoff_sdc.tcl" ;; \
	    dory_pdec_shift_*.sdc) echo "constraints of the scan shift mode at $$2, stand-alone, by handoff_sdc.tcl" ;; \
	    dory_pdec.upf) echo "power intent (IEEE 1801)" ;; \
	    reports/read_views.log) echo "read-back of the abstract and the Liberty views in OpenROAD" ;; \
	    reports/liberty.log) echo "check of the Liberty views' pg_pins and related supply pins" ;; \
	    reports/abstract_gds.log) echo "check of the abstract's pins and outline against the GDS" ;; \
	    reports/sdc.log) echo "read-back of each SDC alone in OpenSTA against the helper's and flat timing's slacks" ;; \
	    reports/rail_*.png) echo "static drop map of one rail over both levels at 1.25 times peak" ;; \
	    reports/*.png) echo "static drop map of one rail and level" ;; \
	    reports/$(notdir $(HANDOFF_IR_TABLES))) echo "worst drop node of each rail and level" ;; \
	    reports/$(notdir $(HANDOFF_CLAMP_REPORT))) echo "clamp check of the routed top" ;; \
	    reports/$(notdir $(HANDOFF_POWERDOWN_REPORT))) echo "power-down and wake run with the partition unknown, RTL" ;; \
	    reports/$(notdir $(HANDOFF_POWERDOWN_GL_REPORT))) echo "power-down and wake run with the partition unknown, routed netlists" ;; \
	    *) echo "unlisted" ;; \
	  esac; \
	}; \
	built_here() { \
	  case $$1 in \
	    dory_pdec_*.lib|*.sdc|reports/read_views.log|reports/liberty.log|reports/abstract_gds.log|reports/sdc.log) return 0 ;; \
	    *) return 1 ;; \
	  esac; \
	}; \
	cd $(HANDOFF); \
	{ \
	  printf 'file\tcontent\trun\tcommit\tsha256\n'; \
	  find . -type f ! -name 'manifest.tsv*' | sed 's:^\./::' | sort | while read -r file; do \
	    case $$file in *_slow.*) corner=SS ;; *_typ.*) corner=TT ;; *_fast.*) corner=FF ;; *) corner= ;; esac; \
	    if built_here "$$file"; then \
	      origin="$$commit (hand-off), from the run of $$run_commit"; \
	    else \
	      origin="$$run_commit"; \
	    fi; \
	    printf '%s\t%s\t%s\t%s\t%s\n' "$$file" "$$(describe "$$file" $$corner)" "$(RUN)" "$$origin" \
	      "$$(sha256sum "$$file" | cut -d' ' -f1)"; \
	  done; \
	} > manifest.tsv.part; \
	mv manifest.tsv.part manifest.tsv
	echo "handoff: $$(($$(wc -l < $(HANDOFF)/manifest.tsv) - 1)) files in $(HANDOFF), manifest.tsv"

# static drop of both floorplan grids, and the bumps' feed points for sign-off
ir-floorplan: floorplan-pdec_core floorplan-dory_pdec
	$(ORFS_CORE) run RUN_SCRIPT=$(FLOW_DIR)/pdec_core/ir.tcl RUN_LOG_NAME_STEM=ir_floorplan
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/dory_pdec/ir.tcl RUN_LOG_NAME_STEM=ir_floorplan

# Clock arrivals by group after the tree and after routing, at SS and FF, one corner a session. They read the
# databases that the flow left and build nothing.
tree-reports:
	for corner in slow fast; do \
	  $(ORFS_CORE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/tree_report.tcl RUN_LOG_NAME_STEM=tree_cts_$$corner \
	    CORNERS=$$corner TREE_STAGE=4_cts && \
	  $(ORFS_CORE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/tree_report.tcl \
	    RUN_LOG_NAME_STEM=tree_final_$$corner CORNERS=$$corner TREE_STAGE=6_final && \
	  $(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/tree_report.tcl RUN_LOG_NAME_STEM=tree_cts_$$corner \
	    CORNERS=$$corner TREE_STAGE=4_cts && \
	  $(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/tree_report.tcl RUN_LOG_NAME_STEM=tree_final_$$corner \
	    CORNERS=$$corner TREE_STAGE=6_final || exit 1; \
	done

# Picture of the routed top with the partition's cells, SRAMs and pins, for the README. It reads the final
# databases and builds nothing.
LAYOUT_MAP ?= $(PROJECT_DIR)/build/layout/dory_pdec.png
.PHONY: layout-map
layout-map:
	openroad -threads 1 -python -exit $(FLOW_DIR)/scripts/layout_map.py --top $(TOP_RESULTS)/6_final.odb \
	  --partition $(CORE_FINAL)/6_final.odb --out $(LAYOUT_MAP)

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
