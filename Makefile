# ------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of Barbizon-ME
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PYTHON       ?= python3
THREADS      ?= 4
EQUIV_WALL_S ?= 900

export PDK_ROOT

# Speed grade: 118 (clk at 8.474 ns) or 133 (7.5 ns). A grade has its own
# functional constraints, flow settings, sign-off configurations and build
# folder. Shift mode is the same in both.
GRADE  ?= 118
GRADES := 118 133
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES))
endif
grade := $(if $(filter-out 118,$(GRADE)),_$(GRADE))
BUILD := build$(if $(grade),/$(GRADE))

# sdc LEVEL,MODE: the constraints of a level in a mode, in this grade
sdc = constraints/$(1)$(if $(filter func,$(2)),$(grade)).$(2).sdc

.DEFAULT_GOAL := all

include tools/tools.mk

# The platform's cells that synthesis must not pick (its DONT_USE_CELLS)
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# CI runs the mutants of both levels with the lock, design and bench checks,
# side by side with CHECK_THREADS each. Alone at 4 threads the top took 6.0
# to 6.9 minutes and the engine 3.1 to 3.9, bench included. In a clean clone
# held to 4 cores, the whole make check took 523 s, of which the top's
# mutants 521 s and the engine's 373 s.
CHECK_MUTANTS  ?= 1
CHECK_THREADS  ?= 4
# Coverage is in the CI checks since RTL freeze (about 20 s a level)
CHECK_COVERAGE ?= 1
comma          := ,
CHECK_GROUPS   := lock,design,bench$(if $(filter 1,$(CHECK_MUTANTS)),$(comma)mutants)$(if $(filter 1,$(CHECK_COVERAGE)),$(comma)coverage)

LEVELS := me_engine me_top

# ------------------------------------------------------------------
# Sources, from the design descriptions
# ------------------------------------------------------------------

design_files = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json $(2))

RTL_me_engine := $(call design_files,me_engine,files)
RTL_me_top    := $(call design_files,me_top,files)

BLACKBOXES_me_engine :=
BLACKBOXES_me_top    := me_engine
RESETS_me_engine     := rst_n
RESETS_me_top        := rst_n ctl_rst_n
CLOCKS_me_engine     := clk
CLOCKS_me_top        := clk ctl_clk

FORCE:
.PHONY: FORCE all help synth check bench place-engine route-engine views-engine place-top grt-top route-top views-top equivalence early signoff signoff-top \
	early-engine early-top signoff-grade path-top floorplan-check floorplan-check-top floorplan-bad-case lock-design-bench \
	lock-design-bench-engine lock-design-bench-top lock-grade check-133 route-judge-bad-case clean \
	xcheck xcheck-rtl xcheck-netlist xcheck-bad-case simulate-bad-case half-rate half-rate-ci half-rate-bad-case

all: synth

help:
	@echo "make synth         synthesis of both levels (build/synth/LEVEL)"
	@echo "make check         what CI runs"
	@echo "make bench         the testbench on the RTL, by sign-off's design and bench checks"
	@echo "make place-engine  the engine's flow through global placement"
	@echo "make route-engine  the engine from synthesis to GDS (build/route/me_engine)"
	@echo "make views-engine  the engine's LEF, Liberty per corner, DEF and GDS for the top"
	@echo "make signoff-engine  the engine's whole sign-off on those views (build/signoff/me_engine)"
	@echo "make place-top     the top's floorplan and placement on the engine views (build/place/me_top)"
	@echo "make grt-top       the top's clock tree and global route; fails on overflow, layer use or slack"
	@echo "make path-top      one path of the routed top with its wires by layer (PATH_FROM=, PATH_TO=)"
	@echo "make route-top     the top's detailed route, ECO, metal fill, final DEF, netlist and merged GDS (build/place/me_top/views)"
	@echo "make equivalence   equivalence of the placed engine against its RTL"
	@echo "make early         sign-off's early constraint checks on every level"
	@echo "make floorplan-check  floorplan and scan targets of the placed engine and the flow settings"
	@echo "make xcheck        four-state check that no control output of the top is unknown after reset"
	@echo "make half-rate     the workload run of seeds 1 to 10000, each held to the half-rate figure"
	@echo "make signoff-top  the top's whole sign-off on its routed views (build/signoff/me_top)"
	@echo "make signoff       every level of both grades to GDS and its ECO, the whole sign-off of each and the own checks"
	@echo "                   (GRADE=133 on any other target: the 133 MHz grade, in build/133)"
	@echo "make own-signoff   the project's own sign-off scripts (scan flush, flat timing, floorplan and layout targets)"
	@echo "make own-bad-cases each own sign-off script on its bad input, which it must fail"
	@echo "make handoff       the hand-off folder build/handoff from what make signoff left, with its manifest"
	@echo "make pin-list      the top's pin list as built, doc/generated/north_pins.rst"
	@echo "make timing-tables the engine port and bank timing tables in doc/generated/"

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(BUILD)/synth/me_engine/synth.v $(BUILD)/synth/me_top/synth.v
	@for level in $(LEVELS); do \
	    echo "$$level:"; sed 's/^/  /' $(BUILD)/synth/$$level/cell_counts.txt; \
	    echo "  worst slack at the grade's clock: $$(cat $(BUILD)/synth/$$level/wns.rpt)"; \
	done

$(BUILD)/synth/%/inputs.sha256: FORCE
	@scripts/stamp.sh $@ "$(SYNTH_VERSION)" "$(THREADS)" "$(DONT_USE_CELLS)" \
	    "$(BLACKBOXES_$*)" "$(RESETS_$*)" "$(RTL_$*)" -- \
	    $(RTL_$*) $(call sdc,$*,func) $(SYNTH_SCRIPTS) designs/$*.json

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.sha256
	@echo "synthesis of $*"
	@$(call run_synthesis,$*,$(@D),$(call sdc,$*,func),$(RTL_$*),$(BLACKBOXES_$*),$(RESETS_$*)) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@test -s $@
	@$(PYTHON) scripts/count_cells.py $@ $* > $(@D)/cell_counts.txt

# ------------------------------------------------------------------
# Engine through global placement
# ------------------------------------------------------------------

FLOW_CONFIG_me_engine := flow/me_engine/config$(grade).mk
FLOW_WORK_me_engine   := $(CURDIR)/$(BUILD)/place/me_engine/flow
# The flow runs its stages one at a time, apart from this make's jobs and options.
flow_make = env -u MAKEFLAGS -u MFLAGS make -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG_$(1)) WORK_HOME=$(FLOW_WORK_$(1)) \
	NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) $(FLOW_TOOL_VARS_$(1))
flow_variable = $$($(call flow_make,$(1)) print-$(2) | sed -n 's/^$(2): //p')

place-engine: $(BUILD)/place/me_engine/placed.def

$(BUILD)/place/me_engine/inputs.sha256: FORCE $(BUILD)/synth/me_engine/synth.v
	@scripts/stamp.sh $@ "$(LAYOUT_VERSION)" "$(THREADS)" -- \
	    $(BUILD)/synth/me_engine/synth.v flow/me_engine $(wildcard flow/common) \
	    constraints scripts/export_layout.tcl

$(BUILD)/place/me_engine/placed.def: $(BUILD)/place/me_engine/inputs.sha256 $(BUILD)/synth/me_engine/synth.v
	@echo "flow of me_engine through global placement"
	@test -f $(FLOW_CONFIG_me_engine) || { echo "missing $(FLOW_CONFIG_me_engine)"; exit 1; }
	@test -n "$(LAYOUT_EXE)" || { echo "the layout tool is not installed"; exit 1; }
	rm -rf $(FLOW_WORK_me_engine) $(@D)/placed.*
	results=$(call flow_variable,me_engine,RESULTS_DIR); \
	sdc=$(call flow_variable,me_engine,SDC_FILE); \
	mkdir -p $$results $(@D); \
	cp $(BUILD)/synth/me_engine/synth.v $$results/1_2_yosys.v; \
	cp $$sdc $$results/1_2_yosys.sdc; \
	$(call flow_make,me_engine) -o $$results/1_2_yosys.v -o $$results/1_2_yosys.sdc \
	    SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/me_engine/synth.v \
	    $$results/3_3_place_gp.odb > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }; \
	LAYOUT_DB=$$results/3_3_place_gp.odb LAYOUT_DEF=$(@D)/placed.def.tmp LAYOUT_NETLIST=$(@D)/placed.v \
	    $(call run_layout_script,scripts/export_layout.tcl,$(@D)/export.log) > /dev/null
	mv $(@D)/placed.def.tmp $@

# ------------------------------------------------------------------
# Engine from synthesis to GDS
# ------------------------------------------------------------------

# Each stage keeps its database in the flow's results. A stage runs
# again when its scripts, its part of the settings or an earlier stage
# change, and it drops the databases of the stages after it.
ROUTE_DIR                  := $(BUILD)/route/me_engine
FLOW_CONFIG_me_engine_route := $(FLOW_CONFIG_me_engine)
FLOW_WORK_me_engine_route   := $(CURDIR)/$(ROUTE_DIR)/flow
ROUTE_RESULTS              := $(FLOW_WORK_me_engine_route)/results/ihp-sg13g2/me_engine/base
ROUTE_REPORTS              := $(FLOW_WORK_me_engine_route)/reports/ihp-sg13g2/me_engine/base
ROUTE_LOGS                 := $(FLOW_WORK_me_engine_route)/logs/ihp-sg13g2/me_engine/base

# Settings sections of the flow configuration that each stage reads
route_sections_floorplan := |config.mk|config$(grade).mk|Libraries and constraints|Floorplan|
route_sections_place     := |Placement|
route_sections_cts       := |Clock tree|
route_sections_grt       := |Global route|
route_sections_route     := |Detailed route|
route_sections_eco       := |ECO and fill|
route_sections_final     := ||

route_inputs_floorplan := $(BUILD)/synth/me_engine/synth.v $(call sdc,me_engine,func) \
	flow/me_engine/floorplan.tcl flow/me_engine/pins.tcl flow/me_engine/macros.tcl \
	flow/me_engine/pdn.tcl flow/common/scan_swap.tcl flow/common/rows.tcl \
	flow/common/grid_check.tcl flow/common/tracks.tcl
route_inputs_place     := flow/me_engine/place.tcl flow/common/scan_stitch.tcl
route_inputs_cts       := flow/me_engine/cts_pre.tcl flow/me_engine/cts.tcl flow/common/post_cts.tcl
route_inputs_grt       := flow/me_engine/input_diodes.tcl flow/common/fastroute.tcl flow/common/report.tcl scripts/judge_global_route.py
route_inputs_route     :=
route_inputs_eco       := flow/me_engine/fill.tcl flow/me_engine/eco.tcl flow/common/fill_rules.py
route_inputs_final     := flow/common/report.tcl

# Databases that a stage writes, and those of every later stage
route_outputs_floorplan := 1_synth.* 2_* 3_* 4_* 5_* 6_* route.guide
route_outputs_place     := 3_* 4_* 5_* 6_* route.guide
route_outputs_cts       := 4_* 5_* 6_* route.guide
route_outputs_grt       := 5_* 6_* route.guide
route_outputs_route     := 5_2_* 5_3_* 5_route.* 6_*
route_outputs_eco       := 6_*
route_outputs_final     := 6_final.* 6_1_merged.*

route_config_section = awk -v want='$(1)' \
	'rule && /^\# [A-Za-z]/ { title = substr($$0, 3) } { rule = /^\# ---/ } \
	index(want, "|" title "|") { print }' $(sort flow/me_engine/config.mk $(FLOW_CONFIG_me_engine))

$(ROUTE_DIR)/stamps/%.sha256: FORCE $(BUILD)/synth/me_engine/synth.v
	@mkdir -p $(@D)
	@$(call route_config_section,$(route_sections_$*)) > $(@D)/$*.settings
	@scripts/stamp.sh $@ "$(LAYOUT_VERSION)" "$(THREADS)" \
	    "$(if $(filter cts,$*),$(FLOW_TOOL_VARS_me_engine_route))" -- \
	    $(@D)/$*.settings $(route_inputs_$*)

# route_stage STAGE,TARGETS: run the flow to the stage's databases
route_stage = cd $(ROUTE_RESULTS) && rm -f $(route_outputs_$(1)) && cd $(CURDIR) && \
	$(call flow_make,me_engine_route) -o $(ROUTE_RESULTS)/1_2_yosys.v -o $(ROUTE_RESULTS)/1_2_yosys.sdc \
	    SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/me_engine/synth.v \
	    $(addprefix $(ROUTE_RESULTS)/,$(2)) > $(ROUTE_DIR)/$(1).log 2>&1 \
	    || { tail -40 $(ROUTE_DIR)/$(1).log; exit 1; }

# route_report STAGE: slack, area and worst paths of a stage's database
route_report = $(call flow_make,me_engine_route) RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
	REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=report_$(1) run > $(ROUTE_DIR)/report_$(1).log 2>&1 \
	    || { tail -40 $(ROUTE_DIR)/report_$(1).log; exit 1; }; \
	cp $(ROUTE_REPORTS)/$(1)_summary.rpt $(ROUTE_DIR)/$(1)_summary.rpt; \
	sed 's/^/  /' $(ROUTE_DIR)/$(1)_summary.rpt

$(ROUTE_DIR)/floorplan.done: $(ROUTE_DIR)/stamps/floorplan.sha256 $(BUILD)/synth/me_engine/synth.v
	@echo "me_engine: floorplan"
	@test -n "$(LAYOUT_EXE)" || { echo "the layout tool is not installed"; exit 1; }
	@mkdir -p $(ROUTE_RESULTS)
	@cp $(BUILD)/synth/me_engine/synth.v $(ROUTE_RESULTS)/1_2_yosys.v
	@cp $(call flow_variable,me_engine_route,SDC_FILE) $(ROUTE_RESULTS)/1_2_yosys.sdc
	@$(call route_stage,floorplan,2_floorplan.odb 2_floorplan.sdc)
	@touch $@

$(ROUTE_DIR)/place.done: $(ROUTE_DIR)/stamps/place.sha256 $(ROUTE_DIR)/floorplan.done
	@echo "me_engine: placement"
	@$(call route_stage,place,3_place.odb 3_place.sdc)
	@$(call route_report,3_place)
	@touch $@

$(ROUTE_DIR)/cts.done: $(ROUTE_DIR)/stamps/cts.sha256 $(ROUTE_DIR)/place.done
	@echo "me_engine: clock tree"
	@$(call route_stage,cts,4_cts.odb 4_cts.sdc)
	@grep -h "FLW-097[0-9]" $(ROUTE_LOGS)/4_1_cts.log | sed 's/^/  /'
	@$(call route_report,4_cts)
	@touch $@

# Detailed routing waits for zero overflow and nearly met setup.
$(ROUTE_DIR)/grt.done: $(ROUTE_DIR)/stamps/grt.sha256 $(ROUTE_DIR)/cts.done
	@echo "me_engine: global route"
	@$(call route_stage,grt,5_1_grt.odb 5_1_grt.sdc)
	@$(call route_report,5_1_grt)
	@$(PYTHON) scripts/judge_global_route.py --log $(ROUTE_LOGS)/5_1_grt.log \
	    --summary $(ROUTE_DIR)/5_1_grt_summary.rpt \
	    --floor $(call flow_variable,me_engine_route,GRT_SLACK_FLOOR) --left-after-repair '$(ROUTER_OVERFLOW_LEFT)'
	@touch $@

$(ROUTE_DIR)/route.done: $(ROUTE_DIR)/stamps/route.sha256 $(ROUTE_DIR)/grt.done
	@echo "me_engine: detailed route, antennas and filler cells"
	@$(call route_stage,route,5_route.odb 5_route.sdc)
	@touch $@

$(ROUTE_DIR)/eco.done: $(ROUTE_DIR)/stamps/eco.sha256 $(ROUTE_DIR)/route.done
	@echo "me_engine: ECO and metal fill"
	@$(call route_stage,eco,6_1_fill.odb 6_1_fill.sdc)
	@grep -h "FLW-098" $(ROUTE_LOGS)/6_1_fill.log | sed 's/^/  /'
	@touch $@

$(ROUTE_DIR)/final.done: $(ROUTE_DIR)/stamps/final.sha256 $(ROUTE_DIR)/eco.done
	@echo "me_engine: final netlist, DEF and GDS"
	@$(call route_stage,final,6_final.def 6_final.v 6_final.sdc 6_final.gds)
	@$(call route_report,6_final)
	@cp $(ROUTE_RESULTS)/6_final.def $(ROUTE_DIR)/me_engine.def
	@cp $(ROUTE_RESULTS)/6_final.v $(ROUTE_DIR)/me_engine.v
	@cp $(ROUTE_RESULTS)/6_final.gds $(ROUTE_DIR)/me_engine.gds
	@touch $@

route-engine: $(ROUTE_DIR)/final.done

# ------------------------------------------------------------------
# Engine views for the top
# ------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own, from the
# constraints without driving cells (flow/common/abstract.tcl).
ENGINE_VIEWS := $(BUILD)/place/me_engine/views
VIEW_CORNERS := slow typ fast

$(ENGINE_VIEWS)/views.done: $(ROUTE_DIR)/final.done flow/common/abstract.tcl
	@echo "me_engine: views"
	@mkdir -p $(@D)
	@for corner in $(VIEW_CORNERS); do \
	    $(call flow_make,me_engine_route) RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	        ABSTRACT_SOURCE=6_final CORNERS=$$corner RUN_LOG_NAME_STEM=abstract_$$corner \
	        run > $(ROUTE_DIR)/abstract_$$corner.log 2>&1 \
	        || { tail -30 $(ROUTE_DIR)/abstract_$$corner.log; exit 1; }; \
	    cp $(ROUTE_RESULTS)/me_engine_$$corner.lib $(@D)/me_engine_$$corner.lib; \
	done
	@cp $(ROUTE_RESULTS)/me_engine.lef $(@D)/me_engine.lef
	@cp $(ROUTE_DIR)/me_engine.def $(ROUTE_DIR)/me_engine.gds $(@D)/
	@ls $(@D)
	@touch $@

views-engine: $(ENGINE_VIEWS)/views.done

# The whole sign-off of the engine on its final views (tens of minutes)
signoff-engine: $(ENGINE_VIEWS)/views.done
	$(call signoff_run,me_engine) --out $(BUILD)/signoff/me_engine

# ------------------------------------------------------------------
# Top through placement and global route
# ------------------------------------------------------------------

# The top reads the engine's views from make views-engine, or from the
# folder that TOP_ENGINE_VIEWS names (LEF, slow and fast Liberty).
TOP_DIR               := $(BUILD)/place/me_top
TOP_ENGINE_VIEWS      ?= $(ENGINE_VIEWS)
TOP_VIEW_FILES        := $(addprefix $(TOP_ENGINE_VIEWS)/,me_engine.lef me_engine_slow.lib me_engine_fast.lib)
top_views_made        := $(if $(filter $(ENGINE_VIEWS),$(TOP_ENGINE_VIEWS)),$(ENGINE_VIEWS)/views.done)
FLOW_CONFIG_me_top    := flow/me_top/config$(grade).mk
FLOW_WORK_me_top      := $(CURDIR)/$(TOP_DIR)/flow
TOP_BUDGET_VIEW       := $(TOP_DIR)/budget_view/me_engine_slow.lib
FLOW_TOOL_VARS_me_top  = ENGINE_VIEWS=$(abspath $(TOP_ENGINE_VIEWS)) $(FLOW_TOOL_VARS_me_top_tree) \
	ENGINE_BUDGET_VIEW=$(abspath $(TOP_BUDGET_VIEW))
TOP_RESULTS           := $(FLOW_WORK_me_top)/results/ihp-sg13g2/me_top/base
TOP_REPORTS           := $(FLOW_WORK_me_top)/reports/ihp-sg13g2/me_top/base
TOP_LOGS              := $(FLOW_WORK_me_top)/logs/ihp-sg13g2/me_top/base

# top_stage LOG,TARGETS: run the top's flow to the given databases
top_stage = $(call flow_make,me_top) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/me_top/synth.v \
	$(addprefix $(TOP_RESULTS)/,$(2)) > $(TOP_DIR)/$(1).log 2>&1 || { tail -40 $(TOP_DIR)/$(1).log; exit 1; }

# top_report STAGE: slack, area and worst paths of a stage's database,
# with the crossbar's long-wire stages, bank reads and clock arrivals,
# and once the tree stands, its branches from the port to each engine
top_report = $(call flow_make,me_top) RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
	REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=report_$(1) run > $(TOP_DIR)/report_$(1).log 2>&1 \
	    || { tail -40 $(TOP_DIR)/report_$(1).log; exit 1; }; \
	$(call flow_make,me_top) RUN_SCRIPT=$(CURDIR)/flow/me_top/crossbar_report.tcl \
	REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=crossbar_$(1) run > $(TOP_DIR)/crossbar_$(1).log 2>&1 \
	    || { tail -40 $(TOP_DIR)/crossbar_$(1).log; exit 1; }; \
	$(if $(filter-out 3_%,$(1)),$(call flow_make,me_top) RUN_SCRIPT=$(CURDIR)/flow/me_top/clock_branches.tcl \
	REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=clock_branches_$(1) run > $(TOP_DIR)/clock_branches_$(1).log 2>&1 \
	    || { tail -40 $(TOP_DIR)/clock_branches_$(1).log; exit 1; }; \
	cp $(TOP_REPORTS)/$(1)_clock_branches.rpt $(TOP_DIR)/; \
	$(call flow_make,me_top) RUN_SCRIPT=$(CURDIR)/flow/me_top/clock_regions.tcl \
	REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=clock_regions_$(1) run > $(TOP_DIR)/clock_regions_$(1).log 2>&1 \
	    || { tail -40 $(TOP_DIR)/clock_regions_$(1).log; exit 1; }; \
	cp $(TOP_REPORTS)/$(1)_clock_regions.rpt $(TOP_DIR)/;) \
	cp $(TOP_REPORTS)/$(1)_summary.rpt $(TOP_REPORTS)/$(1)_setup.rpt $(TOP_REPORTS)/$(1)_hold.rpt \
	    $(TOP_REPORTS)/$(1)_crossbar.rpt $(TOP_DIR)/; \
	sed 's/^/  /' $(TOP_DIR)/$(1)_summary.rpt $(TOP_DIR)/$(1)_crossbar.rpt

# top_export STAGE,DEF: the stage's database as DEF and Verilog
top_export = LAYOUT_DB=$(TOP_RESULTS)/$(1).odb LAYOUT_DEF=$(2).tmp LAYOUT_NETLIST=$(basename $(2)).v \
	$(call run_layout_script,scripts/export_layout.tcl,$(TOP_DIR)/export_$(1).log) > /dev/null; \
	mv $(2).tmp $(2)

$(TOP_DIR)/inputs.sha256: FORCE $(BUILD)/synth/me_top/synth.v $(top_views_made)
	@for view in $(TOP_VIEW_FILES); do \
	    test -f $$view || { echo "missing engine view $$view: make views-engine, or give TOP_ENGINE_VIEWS"; exit 1; }; \
	done
	@scripts/stamp.sh $@ "$(LAYOUT_VERSION)" "$(THREADS)" "$(FLOW_TOOL_VARS_me_top_tree)" -- \
	    $(BUILD)/synth/me_top/synth.v $(call sdc,me_top,func) $(call sdc,me_engine,func) \
	    flow/me_top flow/common flow/me_engine/eco.tcl scripts/engine_budgets.tcl \
	    scripts/export_layout.tcl $(TOP_VIEW_FILES)

$(TOP_DIR)/placed.def: $(TOP_DIR)/inputs.sha256
	@echo "me_top: floorplan and placement"
	@test -n "$(LAYOUT_EXE)" || { echo "the layout tool is not installed"; exit 1; }
	@rm -rf $(FLOW_WORK_me_top) $(TOP_DIR)/placed.* $(TOP_DIR)/global_route.* $(dir $(TOP_BUDGET_VIEW))
	@mkdir -p $(TOP_RESULTS) $(dir $(TOP_BUDGET_VIEW))
	@BUDGET_SDC=$(call sdc,me_engine,func) BUDGET_LIB_IN=$(TOP_ENGINE_VIEWS)/me_engine_slow.lib \
	    BUDGET_LIB_OUT=$(TOP_BUDGET_VIEW) tclsh flow/me_top/budget_view.tcl | sed 's/^/  /'
	@cp $(BUILD)/synth/me_top/synth.v $(TOP_RESULTS)/1_2_yosys.v
	@cp $(call flow_variable,me_top,SDC_FILE) $(TOP_RESULTS)/1_2_yosys.sdc
	@$(call top_stage,place,3_place.odb 3_place.sdc)
	@grep -h "FLW-096[56]\|FLW-0984" $(TOP_LOGS)/2_2_floorplan_macro.log $(TOP_LOGS)/3_1_place_gp_skip_io.log | sed 's/^/  /'
	@$(call top_report,3_place)
	@$(call top_export,3_place,$@)

place-top: $(TOP_DIR)/placed.def

# Global route with the layer use at the floorplan's cut lines, a
# congestion picture, and the gate on overflow, layer use and slack.
# TOP_OVERFLOW_ACCEPTED lets detailed routing start from a few tracks
# of overflow; a run that uses it says so in its record.
TOP_OVERFLOW_ACCEPTED ?= 0

$(TOP_DIR)/global_route.done: $(TOP_DIR)/placed.def flow/common/layer_use.py \
	flow/common/congestion_map.py scripts/judge_global_route.py
	@echo "me_top: clock tree and global route"
	@rm -f $@ $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/route.guide $(TOP_REPORTS)/congestion*.rpt
	@$(call top_stage,global_route,5_1_grt.odb 5_1_grt.sdc)
	@grep -h "CTS-0901\|FLW-093[23]\|FLW-094[5689]" $(TOP_LOGS)/4_1_cts.log | sed 's/^/  /'
	@grep -h "FLW-0931\|FLW-0991" $(TOP_LOGS)/2_4_floorplan_pdn.log $(TOP_LOGS)/5_1_grt.log | sed 's/^/  /'
	@$(call top_report,5_1_grt)
	@$(call top_export,5_1_grt,$(TOP_DIR)/global_route.def)
	@# The router writes a congestion report only for a route that overflows
	@congestion=$(TOP_REPORTS)/congestion.rpt; test -f $$congestion || congestion=; \
	$(PYTHON) flow/common/congestion_map.py --def $(TOP_DIR)/global_route.def \
	    $${congestion:+--congestion $$congestion} --out $(TOP_DIR)/congestion.png \
	    --sizes me_engine=$$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1x\2/p' $(TOP_ENGINE_VIEWS)/me_engine.lef) \
	    RM_IHPSG13_1P_512x64_c2_bm_bist=784.48x191.34
	@status=0; $(PYTHON) flow/common/layer_use.py --def $(TOP_DIR)/global_route.def \
	    --guides $(TOP_RESULTS)/route.guide --engine-lef $(TOP_ENGINE_VIEWS)/me_engine.lef \
	    > $(TOP_DIR)/layer_use.rpt || status=$$?; \
	sed 's/^/  /' $(TOP_DIR)/layer_use.rpt; \
	$(PYTHON) scripts/judge_global_route.py --log $(TOP_LOGS)/5_1_grt.log \
	    --summary $(TOP_DIR)/5_1_grt_summary.rpt --floor $(call flow_variable,me_top,GRT_SLACK_FLOOR) \
	    --overflow-limit $(TOP_OVERFLOW_ACCEPTED) --left-after-repair '$(ROUTER_OVERFLOW_LEFT)' || exit 1; \
	test $$status -eq 0 || { echo "global route: Metal3 or Metal5 over its limit at a cut line"; exit 1; }
	@touch $@

grt-top: $(TOP_DIR)/global_route.done

# The reports of one stage again, from its database
report-top-%:
	@$(call top_report,$*)

# One path of the routed top, stage by stage, with each net's routed wire
# by layer, on sign-off's slow extraction: make path-top PATH_FROM=PIN
# PATH_TO=PIN, where a pin may also be an instance and a $ in a name is
# written $$
PATH_SIGNOFF ?= $(BUILD)/signoff/me_top

path-top:
	@PATH_DB=$(TOP_RESULTS)/6_final.odb PATH_SDC=$(call sdc,me_top,func) \
	    PATH_LIBS="$(own_libs_slow) $(abspath $(TOP_ENGINE_VIEWS))/me_engine_slow.lib" \
	    PATH_SPEF=$(PATH_SIGNOFF)/$(own_spef_slow) \
	    $(call run_layout_script,flow/me_top/path_wires.tcl,$(TOP_DIR)/path_wires.log)

# ------------------------------------------------------------------
# Top from global route to GDS
# ------------------------------------------------------------------

# Each stage keeps its database in the flow's results: 5_route after
# detailed routing, antennas and filler cells, 6_1_fill after the ECO
# and metal fill, 6_final with the merged GDS. The final DEF, netlist
# and GDS go to TOP_VIEWS for sign-off.
TOP_VIEWS := $(TOP_DIR)/views

$(TOP_DIR)/route.done: $(TOP_DIR)/global_route.done
	@echo "me_top: detailed route, antennas and filler cells"
	@rm -f $@ $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	@$(call top_stage,route,5_route.odb 5_route.sdc)
	@grep -h "FLW-095[5-8]" $(TOP_LOGS)/5_2_route.log | sed 's/^/  /'
	@grep -h "DRT-0199\|ANT-000[12]" $(TOP_LOGS)/5_2_route.log | tail -3 | sed 's/^/  /'
	@touch $@

$(TOP_DIR)/fill.done: $(TOP_DIR)/route.done
	@echo "me_top: ECO and metal fill"
	@rm -f $@ $(TOP_RESULTS)/6_*
	@$(call top_stage,fill,6_1_fill.odb 6_1_fill.sdc)
	@grep -h "FLW-098\|FLW-0959" $(TOP_LOGS)/6_1_fill.log | sed 's/^/  /'
	@touch $@

$(TOP_DIR)/final.done: $(TOP_DIR)/fill.done
	@echo "me_top: final netlist, DEF and merged GDS"
	@rm -f $@
	@$(call top_stage,final,6_final.def 6_final.v 6_final.sdc 6_final.gds)
	@grep -h "ERROR\|All LEF cells\|orphan" $(TOP_LOGS)/6_1_merge.log | sed 's/^/  /'
	@$(call top_report,6_final)
	@mkdir -p $(TOP_VIEWS)
	@LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_VIEWS)/me_top.def.tmp \
	    $(call run_layout_script,flow/me_top/handoff.tcl,$(TOP_DIR)/handoff.log) > /dev/null
	@grep -h "FLW-0990" $(TOP_DIR)/handoff.log | sed 's/^/  /'
	@mv $(TOP_VIEWS)/me_top.def.tmp $(TOP_VIEWS)/me_top.def
	@cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/me_top.v
	@cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/me_top.gds
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_VIEWS)/me_top.def PICTURE_FILE=$(TOP_DIR)/routed.png \
	    PICTURE_WIDTH=1600 PICTURE_LEFS="$(call flow_variable,me_top,TECH_LEF) \
	    $(call flow_variable,me_top,SC_LEF) $(call flow_variable,me_top,ADDITIONAL_LEFS)" \
	    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_DIR)/picture.log \
	    flow/common/picture.tcl > /dev/null
	@ls $(TOP_VIEWS)
	@touch $@

route-top: $(TOP_DIR)/final.done

# Hand-off views of the top: the LEF and one Liberty file per corner,
# each corner in a session of its own as for the engine, beside the
# final netlist, DEF, GDS, extracted parasitics and constraints.
# The top's flow times only slow and fast, so the typical corner gets
# the banks' and the engine's typical Liberty here. Each corner's view
# is timed on sign-off's extraction of that corner, which its
# capacitance scaling sets apart from the flow's by up to 0.4 ns on the
# outputs (run t59), so the top is signed off first.
TOP_HANDOFF      := $(TOP_DIR)/handoff
TOP_VIEW_CORNERS := slow typ fast
TOP_VIEW_SPEF    := $(BUILD)/signoff/me_top/parasitics
top_view_spef_slow := slow_1p08V_125C.spef
top_view_spef_typ  := typ_1p20V_25C.spef
top_view_spef_fast := fast_1p32V_m40C.spef
TOP_TYP_LIBS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(abspath $(TOP_ENGINE_VIEWS))/me_engine_typ.lib

$(TOP_HANDOFF)/views.done: $(TOP_DIR)/final.done flow/common/abstract.tcl
	@echo "me_top: hand-off views"
	@for view in $(TOP_TYP_LIBS) $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_SPEF)/$(top_view_spef_$(corner))); do \
	    test -f $$view || { echo "missing $$view: the typical Liberty, or sign-off's extraction (make signoff-top)"; exit 1; }; \
	done
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for corner in $(TOP_VIEW_CORNERS); do \
	    $(call flow_make,me_top) RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	        ADDITIONAL_TYP_LIBS="$(TOP_TYP_LIBS)" ENGINE_BUDGET_VIEW=$(abspath $(TOP_ENGINE_VIEWS))/me_engine_slow.lib \
	        ABSTRACT_SOURCE=6_final CORNERS=$$corner RUN_LOG_NAME_STEM=abstract_$$corner \
	        ABSTRACT_SPEF=$(abspath $(TOP_VIEW_SPEF))/$$(case $$corner in slow) echo $(top_view_spef_slow);; \
	            typ) echo $(top_view_spef_typ);; fast) echo $(top_view_spef_fast);; esac) \
	        run > $(TOP_DIR)/abstract_$$corner.log 2>&1 \
	        || { tail -30 $(TOP_DIR)/abstract_$$corner.log; exit 1; }; \
	    cp $(TOP_RESULTS)/me_top_$$corner.lib $(@D)/me_top_$$corner.lib; \
	done
	@cp $(TOP_RESULTS)/me_top.lef $(@D)/me_top.lef
	@cp $(TOP_VIEWS)/me_top.def $(TOP_VIEWS)/me_top.v $(TOP_VIEWS)/me_top.gds $(@D)/
	@cp $(TOP_RESULTS)/6_final.spef $(@D)/me_top.spef
	@cp $(call sdc,me_top,func) $(@D)/me_top.func.sdc
	@cp $(call sdc,me_top,shift) $(@D)/me_top.shift.sdc
	@ls $(@D)
	@touch $@

views-top: $(TOP_HANDOFF)/views.done

# ------------------------------------------------------------------
# Equivalence of the placed engine
# ------------------------------------------------------------------

equivalence: $(BUILD)/equivalence/me_engine/passed

$(BUILD)/equivalence/me_engine/inputs.sha256: FORCE $(BUILD)/place/me_engine/placed.def $(BUILD)/synth/me_engine/synth.v
	@scripts/stamp.sh $@ "$(EQUIV_VERSION)" "$(SYNTH_VERSION)" "$(THREADS)" "$(EQUIV_WALL_S)" -- \
	    $(BUILD)/place/me_engine/placed.v $(BUILD)/synth/me_engine/stages $(RTL_me_engine) $(EQUIV_SCRIPTS)

$(BUILD)/equivalence/me_engine/passed: $(BUILD)/equivalence/me_engine/inputs.sha256 $(BUILD)/place/me_engine/placed.def
	@echo "equivalence of the placed engine against its RTL"
	rm -f $@
	$(call run_equivalence,me_engine,$(BUILD)/place/me_engine/placed.v,$(BUILD)/equivalence/me_engine/run,$(BUILD)/synth/me_engine/stages,$(CLOCKS_me_engine),$(BLACKBOXES_me_engine),$(RTL_me_engine))
	touch $@

# ------------------------------------------------------------------
# Sign-off checks
# ------------------------------------------------------------------

signoff_run = signoff run signoff/$(1)$(grade).toml -j $(THREADS) $(SIGNOFF_ARGS)

lock-design-bench: lock-design-bench-engine lock-design-bench-top

lock-design-bench-engine:
	signoff run signoff/me_engine.toml -j $(CHECK_THREADS) --only $(CHECK_GROUPS) --out $(BUILD)/signoff-ci-engine

lock-design-bench-top:
	signoff run signoff/me_top.toml -j $(CHECK_THREADS) --only $(CHECK_GROUPS) --out $(BUILD)/signoff-ci-top

# Lock and design checks of this grade's configurations alone. The bench,
# mutants and coverage read the same RTL and testbench in both grades,
# so CI runs them once, under the 118 MHz configurations. Without the
# locked files the lock check has nothing to judge, and a run that judges
# nothing fails, so the design check goes with it.
lock-grade:
	signoff run signoff/me_engine$(grade).toml -j $(CHECK_THREADS) --only lock,design --out $(BUILD)/signoff-lock-engine
	signoff run signoff/me_top$(grade).toml -j $(CHECK_THREADS) --only lock,design --out $(BUILD)/signoff-lock-top

bench:
	$(call signoff_run,me_top) --only design,bench --out $(BUILD)/signoff-bench-top

early: early-engine early-top

early-engine: $(BUILD)/place/me_engine/placed.def
	$(call signoff_run,me_engine) --early $(BUILD)/place/me_engine/placed.def --out $(BUILD)/signoff-early-engine

early-top: $(BUILD)/synth/me_top/synth.v
	$(call signoff_run,me_top) --early $(BUILD)/synth/me_top/synth.v --out $(BUILD)/signoff-early-top

# The whole sign-off of the top on its routed views. Its levels check reads
# the engine's own run, so the engine is signed off first.
signoff-top: route-top $(if $(ENGINE_SIGNED_OFF),,signoff-engine)
	$(call signoff_run,me_top) --out $(BUILD)/signoff/me_top

# Every level of both grades from a clean checkout to GDS, the command's
# whole sign-off of each at its release bars, then the project's own
# checks, and then the same for release 1.5's ECO of each level on those
# databases (eco/eco.mk). The grades run side by side, each with THREADS threads and its
# lines marked with its name. Within a grade the steps run one after the
# other, since the top's levels check and the own checks read the
# engine's run. A release run compares its figures with runs/signoff.csv,
# which a run of its own writes: make signoff-engine signoff-top
# SIGNOFF_ARGS=--record GRADE=N. Detailed routing starts only from a
# global route without overflow.
SIGNOFF_GRADES            ?= $(GRADES)
SIGNOFF_OVERFLOW_ACCEPTED := 0

signoff:
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_GRADES)) $(addprefix signoff-grade-,$(SIGNOFF_GRADES))
	@echo "make signoff: every level of grades $(SIGNOFF_GRADES) signed off, and their own checks passed"

signoff-grade-%:
	$(MAKE) --no-print-directory -j 1 signoff-grade GRADE=$* 2>&1 | sed -u 's/^/[$*] /'

signoff-grade:
	$(MAKE) signoff-engine SIGNOFF_ARGS=--release
	$(MAKE) signoff-top ENGINE_SIGNED_OFF=1 TOP_OVERFLOW_ACCEPTED=$(SIGNOFF_OVERFLOW_ACCEPTED) \
	    SIGNOFF_ARGS=--release
	$(MAKE) views-top TOP_OVERFLOW_ACCEPTED=$(SIGNOFF_OVERFLOW_ACCEPTED)
	$(MAKE) own-signoff
	$(MAKE) eco-signoff-grade

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------

floorplan-check: $(BUILD)/place/me_engine/placed.def
	$(PYTHON) scripts/check_floorplan.py --level me_engine --def $(BUILD)/place/me_engine/placed.def \
	    --config flow/me_engine/config.mk --synth $(BUILD)/synth/me_engine/synth.v
	$(PYTHON) scripts/check_floorplan.py --level me_top --config flow/me_top/config.mk

# The top's placed DEF comes from make place-top, or is given by hand:
# make floorplan-check-top TOP_DEF=path/to/placed.def
TOP_DEF ?= $(TOP_DIR)/placed.def

floorplan-check-top: $(TOP_DEF)
	$(PYTHON) scripts/check_floorplan.py --level me_top --def $(TOP_DEF) --config flow/me_top/config.mk

# The check must fail on an engine pin placed on the south edge.
floorplan-bad-case:
	! $(PYTHON) scripts/check_floorplan.py --level me_engine --def tests/cases/floorplan/engine_pin_south.def \
	    > $(BUILD)/floorplan-bad-case.log 2>&1
	grep -q "FAIL pins: .*rreq_valid.*south" $(BUILD)/floorplan-bad-case.log
	@echo "the floorplan check fails on tests/cases/floorplan/engine_pin_south.def, as it must"

# The global-route gate must stop on overflow and on a slack below the floor.
route-judge-bad-case:
	@mkdir -p $(BUILD)/route
	! $(PYTHON) scripts/judge_global_route.py --log tests/cases/global_route/overflow.log \
	    --summary tests/cases/global_route/summary.rpt --floor -1.0 > $(BUILD)/route/judge-bad-case.log 2>&1
	grep -q "overflow left" $(BUILD)/route/judge-bad-case.log
	! $(PYTHON) scripts/judge_global_route.py --log tests/cases/global_route/overflow.log \
	    --summary tests/cases/global_route/summary.rpt --floor -1.0 --overflow-limit 11 > $(BUILD)/route/judge-bad-case.log 2>&1
	grep -q "overflow left" $(BUILD)/route/judge-bad-case.log
	! $(PYTHON) scripts/judge_global_route.py --log tests/cases/global_route/no_overflow.log \
	    --summary tests/cases/global_route/summary.rpt --floor -0.15 > $(BUILD)/route/judge-bad-case.log 2>&1
	grep -q "below the floor" $(BUILD)/route/judge-bad-case.log
	! $(PYTHON) scripts/judge_global_route.py --log tests/cases/global_route/overflow_after_repair.log \
	    --summary tests/cases/global_route/summary.rpt --floor -1.0 --left-after-repair 'overflow left: (\d+)' \
	    > $(BUILD)/route/judge-bad-case.log 2>&1
	grep -q "0 tracks of overflow, 2 after the last repair" $(BUILD)/route/judge-bad-case.log
	$(PYTHON) scripts/judge_global_route.py --log tests/cases/global_route/no_overflow.log \
	    --summary tests/cases/global_route/summary.rpt --floor -1.0
	@echo "the global-route gate stops on overflow, also after the repairs, and on slack below its floor, as it must"

# ------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------

# From unknown flops and memories, no control output of the top may be
# unknown at a clock edge after both resets: the RTL, and the synthesized
# top around the synthesized engine.
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call run_xcheck,rtl,$(BUILD)/xcheck/rtl)

xcheck-netlist: $(BUILD)/synth/me_top/synth.v $(BUILD)/synth/me_engine/synth.v
	$(call run_xcheck,netlist,$(BUILD)/xcheck/netlist,$(BUILD)/synth/me_top/synth.v $(BUILD)/synth/me_engine/synth.v)

# The check must fail on a copy of the RTL whose result valid has no reset.
xcheck-bad-case:
	rm -rf $(BUILD)/xcheck/bad_rtl $(BUILD)/xcheck/bad
	mkdir -p $(BUILD)/xcheck
	cp -r rtl $(BUILD)/xcheck/bad_rtl
	sed -i '/if (!rst_n) begin/{n;/^ *res_valid *<= 1.b0;$$/d}' $(BUILD)/xcheck/bad_rtl/me_merge.sv
	! cmp -s rtl/me_merge.sv $(BUILD)/xcheck/bad_rtl/me_merge.sv
	! $(call run_xcheck,rtl,$(BUILD)/xcheck/bad,$(BUILD)/xcheck/bad_rtl) > $(BUILD)/xcheck/bad-case.log 2>&1
	grep -q "res_valid is x" $(BUILD)/xcheck/bad/xcheck.log
	@echo "the four-state check fails on a result valid without reset, as it must"

# ------------------------------------------------------------------
# Simulation wrapper
# ------------------------------------------------------------------

# The wrapper must pass the good testbench of the cases and fail each
# other run for its own reason: a failed assertion, a failure reported
# before $finish, no pass line, no end, no file list and a log that
# cannot be written.
SIM_CASE_DIR   := $(BUILD)/simulate-bad-case
SIM_CASE_LIST  := $(SIM_CASE_DIR)/files.f
SIM_CASE_PASS  := ^CASE PASS$$

# sim_case TOP,PASS_LINE,REASON[,FILE_LIST,LOG]
sim_case = ! $(call run_simulation,$(or $(4),$(SIM_CASE_LIST)),$(1),$(or $(5),$(SIM_CASE_DIR)/$(1).log),$(2)) \
	    2> $(SIM_CASE_DIR)/$(1).verdict \
	&& grep "$(1) FAILED: $(3)" $(SIM_CASE_DIR)/$(1).verdict

simulate-bad-case: SIM_WALL_S = 2
simulate-bad-case:
	rm -rf $(SIM_CASE_DIR)
	mkdir -p $(SIM_CASE_DIR)
	echo tests/cases/simulation/simulate_cases.sv > $(SIM_CASE_LIST)
	$(call run_simulation,$(SIM_CASE_LIST),case_pass,$(SIM_CASE_DIR)/case_pass.log,$(SIM_CASE_PASS))
	$(call sim_case,case_assertion,$(SIM_CASE_PASS),exit 1)
	$(call sim_case,case_reported,,CASE FAIL result mismatch)
	$(call sim_case,case_silent,$(SIM_CASE_PASS),no line matching)
	$(call sim_case,case_endless,$(SIM_CASE_PASS),no end within 2 s)
	$(call sim_case,case_unlisted,$(SIM_CASE_PASS),missing file list,$(SIM_CASE_DIR)/missing.f)
	$(call sim_case,case_unlogged,$(SIM_CASE_PASS),the log cannot be written,,$(SIM_CASE_DIR))
	@echo "the simulation wrapper fails on a failed assertion, a reported failure, a missing pass line," \
	    "a run without end, a missing file list and an unwritable log, as it must"

# ------------------------------------------------------------------
# Half input rate over many seeds
# ------------------------------------------------------------------

# The workload run of seeds 1 to HALF_RATE_SEEDS, each held to the
# specification's half-rate figure. CI runs the first 40 seeds and the
# lowest seed that reaches the figure, and the bad case, which holds that
# seed to one frame less.
HALF_RATE_SEEDS ?= 10000
HALF_RATE_WORST := 6938
HALF_RATE_BUILD := $(BUILD)/half-rate
half_rate        = TB_BUILD=$(HALF_RATE_BUILD) JOBS=$(THREADS) HALF_RATE_FIRST=$(1) HALF_RATE_LAST=$(2) \
                   tb/half_rate.sh

half-rate:
	$(call half_rate,1,$(HALF_RATE_SEEDS))

half-rate-ci:
	$(call half_rate,1,40)
	HALF_RATE_LOGS=$(HALF_RATE_BUILD)/worst $(call half_rate,$(HALF_RATE_WORST),$(HALF_RATE_WORST))

half-rate-bad-case: half-rate-ci
	! HALF_RATE_LIMIT=40.76 HALF_RATE_LOGS=$(HALF_RATE_BUILD)/bad_case \
	    $(call half_rate,$(HALF_RATE_WORST),$(HALF_RATE_WORST)) > $(HALF_RATE_BUILD)/bad_case.log 2>&1
	grep -q "over the limit of 40.76$$" $(HALF_RATE_BUILD)/bad_case.log
	@echo "the half-rate check fails at a limit of 40.76 on seed $(HALF_RATE_WORST), as it must"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

check: lock-design-bench place-engine equivalence early floorplan-check floorplan-bad-case route-judge-bad-case \
	xcheck xcheck-bad-case simulate-bad-case half-rate-bad-case check-133 eco-check
	@echo "make check: all passed"

# The 133 MHz grade's lock check, and the early checks on its placed engine
# and synthesized top
check-133:
	$(MAKE) --no-print-directory lock-grade early GRADE=133

clean:
	rm -rf $(BUILD)/synth $(BUILD)/place/me_engine/flow $(BUILD)/place/me_engine/placed.* $(BUILD)/place/me_top $(BUILD)/equivalence $(BUILD)/signoff-ci-* $(BUILD)/signoff-early-* $(BUILD)/signoff-bench-* $(BUILD)/xcheck

# ------------------------------------------------------------------
# The project's own sign-off scripts
# ------------------------------------------------------------------

include scripts/signoff/signoff.mk

# Hand-off views and the generated tables of the integration notes
include $(wildcard scripts/handoff/*.mk)

# Power estimates and breakdown, memory use, and the kit's full DRC deck
include scripts/power/power.mk
include eco/eco.mk
include eco/bench.mk
