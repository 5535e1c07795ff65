FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cdeq_engine/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/cdeq_engine/base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. Yosys would map flip-flops to DFFHQx4, which has no scan twin, and
# must not use the scan flip-flops that the swap puts in after the floorplan.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF*
LAYOUT_DONT_USE := $(PLATFORM_DONT_USE)

# the platform appends its decap cells to FILL_CELLS for every Vt, so the
# fill list goes on the command line too. Fill comes after detailed routing,
# where the decaps' M1 obstructions could stand too close to the wires.
FILL_ONLY := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

flow_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(1)' FILL_CELLS='$(FILL_ONLY)' $(2)

# A stage runs again when the key over its settings, the content of its
# input files and the key of the stage before it changes; file dates and a
# touched checkout do not count.
# $(1) stage, $(2) dont-use list, $(3) key options, $(4) result, $(5) ORFS goals, $(6) checks after,
# $(7) settings of the stage's own
define flow_stage
	@mkdir -p $(FLOW_WORK)
	@key=$$($(FLOW_DIR)/stage_key.py --stage $(1) --make "$(call flow_orfs,$(2),$(7))" $(3)) || exit 1; \
	if [ -f $(FLOW_WORK)/$(1).key ] && [ "$$(cat $(FLOW_WORK)/$(1).key)" = "$$key" ] && [ -f $(4) ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
	  rm -f $(FLOW_WORK)/$(1).key && \
	  $(call flow_orfs,$(2),$(7)) $(5) && $(6) \
	  echo $$key > $(FLOW_WORK)/$(1).key; \
	fi
endef

# the tree stage and the ECO load every corner that sign-off reads
SPREAD_SETTINGS = CORNERS='slow typical fast'

FLOW_RTL = $(FLOW_ROOT)/rtl/cdeq_pkg.sv $(filter-out %/cdeq_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_CONSTRAINTS = $(FLOW_DIR)/cdeq_engine.flow.sdc $(FLOW_DIR)/cdeq_engine.func.sdc $(FLOW_DIR)/cdeq_engine.shift.sdc $(FLOW_DIR)/query_guard.tcl

.PHONY: synth floorplan place cts route eco finish check-floorplan place-image floorplan-outline

synth:
	$(call flow_stage,synth,$(SYNTH_DONT_USE),--files $(FLOW_RTL) $(FLOW_CONSTRAINTS),$(FLOW_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

# $(1) mode, $(2) database, $(3) log name
FLOW_MODE_CHECK = CHECK_MODE=$(1) CHECK_DB=$(2) $(call flow_orfs,$(LAYOUT_DONT_USE)) run RUN_SCRIPT=$(FLOW_DIR)/check_mode.tcl RUN_LOG_NAME_STEM=$(3)_check_$(1)

# both modes side by side; $(1) database, $(2) log name
FLOW_MODE_CHECKS = { $(call FLOW_MODE_CHECK,func,$(1),$(2)) & check_func=$$!; $(call FLOW_MODE_CHECK,shift,$(1),$(2)); check_shift=$$?; wait $$check_func && [ $$check_shift -eq 0 ]; } &&

floorplan: synth
	$(call flow_stage,floorplan,$(LAYOUT_DONT_USE),--after $(FLOW_WORK)/synth.key --variables "CORNERS SLOW_LIB_FILES FAST_LIB_FILES PIN_ORDER_FILE CORE_UTILIZATION_TARGET SUPPLY_PIN_LAYER" --files $(FLOW_CONSTRAINTS) $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/check_mode.tcl $(FLOW_DIR)/session.tcl,$(FLOW_RESULTS)/2_floorplan.odb,do-floorplan,$(call FLOW_MODE_CHECKS,2_floorplan.odb,2_5))

place: floorplan
	$(call flow_stage,place,$(LAYOUT_DONT_USE),--after $(FLOW_WORK)/floorplan.key --variables "CORNERS SLOW_LIB_FILES FAST_LIB_FILES" --files $(FLOW_CONSTRAINTS) $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/check_mode.tcl $(FLOW_DIR)/session.tcl,$(FLOW_RESULTS)/3_place.odb,do-place,$(call FLOW_MODE_CHECKS,3_place.odb,3_6))

cts: place
	$(call flow_stage,cts,$(LAYOUT_DONT_USE),--after $(FLOW_WORK)/place.key --variables "CORNERS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES FLOW_SDC_FILE MACRO_HOLD_PINS MACRO_HOLD_ALLOWANCE_PS MACRO_TAP_SHIFT_PS CTS_PORT_SKEW_PS CTS_BRANCH_SLEW_PS FLOW_INPUT_HOLD_PS INPUT_PORT_LEAD TC_VOLTAGE" --files $(FLOW_CONSTRAINTS) $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/session.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/clock_spread.tcl,$(FLOW_RESULTS)/4_cts.odb,do-cts,,$(SPREAD_SETTINGS))

route: cts
	$(call flow_stage,route,$(LAYOUT_DONT_USE),--after $(FLOW_WORK)/cts.key --with-stages grt --variables "CORNERS SLOW_LIB_FILES FAST_LIB_FILES" --files $(FLOW_DIR)/session.tcl,$(FLOW_RESULTS)/5_route.odb,do-route)

# The ECO starts from the routed database as the route stage left it, kept as
# 5_4_routed.odb, mends shift and then func, and writes 5_route.odb for the
# finish stage.
eco: route
	@key=$$($(FLOW_DIR)/stage_key.py --stage route --make "$(call flow_orfs,$(LAYOUT_DONT_USE),$(SPREAD_SETTINGS))" --after $(FLOW_WORK)/route.key --variables "CORNERS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES RCX_RULES ECO_HOLD_MARGIN_PS ECO_SETUP_TARGET_PS ECO_SETUP_GUARD_PS ECO_MAX_SWAPS ECO_TREE_SKEW_SLOW_PS ECO_TREE_SKEW_FAST_PS ECO_PORT_SKEW_PS PORT_SKEW_LIMIT_PS ECO_CLOCK_SLEW_PS" --files $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_apply.py $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/session.tcl $(FLOW_DIR)/clock_spread.tcl $(FLOW_CONSTRAINTS)) || exit 1; \
	if [ -f $(FLOW_WORK)/eco.key ] && [ "$$(cat $(FLOW_WORK)/eco.key)" = "$$key" ] && [ -f $(FLOW_RESULTS)/5_4_routed.odb ]; then \
	  echo "eco: inputs unchanged, 5_route.odb kept"; \
	else \
	  rm -f $(FLOW_WORK)/eco.key; \
	  if ! cmp -s $(FLOW_WORK)/route.key $(FLOW_WORK)/routed.key; then \
	    cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_routed.odb && cp $(FLOW_WORK)/route.key $(FLOW_WORK)/routed.key || exit 1; \
	  fi; \
	  $(call flow_orfs,$(LAYOUT_DONT_USE),$(SPREAD_SETTINGS)) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift ECO_MODE=shift ECO_INPUT=5_4_routed.odb ECO_OUTPUT=5_4_eco_shift.odb && \
	  openroad -python -exit $(FLOW_DIR)/eco_apply.py $(FLOW_RESULTS)/5_4_routed.odb $(FLOW_RESULTS)/5_4_eco_shift.odb $(FLOW_RESULTS)/5_4_eco_shift.odb.swaps && \
	  $(call flow_orfs,$(LAYOUT_DONT_USE),$(SPREAD_SETTINGS)) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func ECO_MODE=func ECO_INPUT=5_4_eco_shift.odb ECO_OUTPUT=5_route.odb && \
	  openroad -python -exit $(FLOW_DIR)/eco_apply.py $(FLOW_RESULTS)/5_4_eco_shift.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.odb.swaps && \
	  echo $$key > $(FLOW_WORK)/eco.key; \
	fi

finish: eco
	$(call flow_stage,finish,$(LAYOUT_DONT_USE),--after $(FLOW_WORK)/eco.key --with-stages final --variables "CORNERS SLOW_LIB_FILES FAST_LIB_FILES" --files $(FLOW_DIR)/session.tcl,$(FLOW_RESULTS)/6_final.gds,do-finish do-gds)

# Once the block is finished, the check also reads the LEF view, and fails
# without it. CI stops at placement, before any view is written.
CHECK_FLOORPLAN_LEF ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.odb),$(VIEWS_DIR)/cdeq_engine.lef)

check-floorplan: place
	$(FLOW_DIR)/pin_order.py --check $(FLOW_DIR)/cdeq_engine.pins
	openroad -python $(FLOW_ROOT)/scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb --config $(FLOW_DIR)/config.mk --pins $(FLOW_DIR)/cdeq_engine.pins --limits $(FLOW_ROOT)/signoff/cdeq_engine.limits.toml $(if $(CHECK_FLOORPLAN_LEF),--lef $(CHECK_FLOORPLAN_LEF))

place-image: place
	openroad -python $(FLOW_DIR)/layout_image.py --odb $(FLOW_RESULTS)/3_place.odb --image $(FLOW_WORK)/3_place.png
	openroad -python $(FLOW_DIR)/layout_image.py --odb $(FLOW_RESULTS)/3_place.odb --image $(FLOW_WORK)/3_place_small.png --width 640

floorplan-outline: floorplan
	cp $(FLOW_RESULTS)/2_outline.txt $(FLOW_DIR)/cdeq_engine.outline

# hand-off views of the finished block, each timing view in a session of its own
VIEWS_DIR ?= $(FLOW_WORK)/views
VIEW_FILES = cdeq_engine.gds cdeq_engine.lef cdeq_engine.def cdeq_engine.v cdeq_engine.spef \
  cdeq_engine_slow.lib cdeq_engine_typical.lib cdeq_engine_fast.lib \
  cdeq_engine.func.sdc cdeq_engine.shift.sdc cdeq_engine.pins
FLOW_VIEW = VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' CORNERS=$(1) run RUN_SCRIPT=$(FLOW_DIR)/write_views.tcl RUN_LOG_NAME_STEM=7_views_$(1)

.PHONY: views
views: finish
	@mkdir -p $(VIEWS_DIR)
	cd $(VIEWS_DIR) && rm -f $(VIEW_FILES) cdeq_engine_*.timing.rpt
	$(call FLOW_VIEW,slow)
	$(call FLOW_VIEW,typical)
	$(call FLOW_VIEW,fast)
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/cdeq_engine.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/cdeq_engine.spef
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/cdeq_engine.gds
	cp $(FLOW_RESULTS)/6_final.def $(VIEWS_DIR)/cdeq_engine.def
	cp $(FLOW_DIR)/cdeq_engine.func.sdc $(FLOW_DIR)/cdeq_engine.shift.sdc $(FLOW_DIR)/cdeq_engine.pins $(VIEWS_DIR)/
	cd $(VIEWS_DIR) && for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view missing"; exit 1; }; done

# area of each unit, from a hierarchical synthesis in a folder of its own;
# modules under the keep size (about 200 NAND2 areas) fold into their parent
AREA_WORK ?= $(FLOW_ROOT)/build/area

.PHONY: area-by-module
area-by-module:
	$(MAKE) --no-print-directory synth FLOW_WORK=$(AREA_WORK) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=200
	$(PYTHON) $(FLOW_ROOT)/scripts/area_by_module.py $(AREA_WORK)/reports/asap7/cdeq_engine/base/synth_stat.txt --label $$(git -C $(FLOW_ROOT) rev-parse --short HEAD)
