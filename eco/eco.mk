# ------------------------------------------------------------------
# eco.mk
# Release 1.5 ECO: patched sources, synthesis, layout and sign-off
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The committed RTL, testbench and model stay those of release 1.4. The
# ECO's versions are the committed files with the patches of eco/
# applied, in a copy that every ECO target reads.
ECO_SOURCE  := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

eco-sources: $(ECO_SOURCE)/patched.sha256

$(ECO_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -- rtl tb model $(ECO_PATCHES)

$(ECO_SOURCE)/patched.sha256: $(ECO_SOURCE)/inputs.sha256
	@echo "ECO sources: $(notdir $(ECO_PATCHES)) on a copy of rtl, tb and model"
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model
	@cp -r rtl tb model $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch -r - < $$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cp $< $@

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# Sign-off's equivalence check compares each ECO netlist with this one
ECO_BUILD         := $(BUILD)/eco
ECO_RTL_me_engine := $(addprefix $(ECO_SOURCE)/,$(RTL_me_engine))
ECO_RTL_me_top    := $(addprefix $(ECO_SOURCE)/,$(RTL_me_top))

.PHONY: eco-synth eco-logic eco-route-engine eco-views-engine eco-route-top \
	eco-signoff-engine eco-signoff-top eco-signoff-grade

eco-synth: $(ECO_BUILD)/synth/me_engine/synth.v $(ECO_BUILD)/synth/me_top/synth.v

$(ECO_BUILD)/synth/%/inputs.sha256: FORCE $(ECO_SOURCE)/patched.sha256
	@scripts/stamp.sh $@ "$(SYNTH_VERSION)" "$(THREADS)" "$(DONT_USE_CELLS)" \
	    "$(BLACKBOXES_$*)" "$(RESETS_$*)" "$(RTL_$*)" -- \
	    $(ECO_RTL_$*) $(call sdc,$*,func) $(SYNTH_SCRIPTS)

$(ECO_BUILD)/synth/%/synth.v: $(ECO_BUILD)/synth/%/inputs.sha256
	@echo "synthesis of the patched $*"
	@$(call run_synthesis,$*,$(@D),$(call sdc,$*,func),$(ECO_RTL_$*),$(BLACKBOXES_$*),$(RESETS_$*)) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@test -s $@

# ------------------------------------------------------------------
# The added logic on its own
# ------------------------------------------------------------------

# The engine's term is written by hand, since one clock gate's enable
# carries the whole compare. The merge's terms are planned on the frozen
# top netlist of the grade, which synthesis shaped differently in each.
ECO_PLAN_DIR          := $(ECO_BUILD)/plan/me_top
ECO_MODULES_me_engine := me_eco_engine
ECO_MODULES_me_top    := me_eco_merge_p0 me_eco_merge_p1 me_eco_merge_pf
ECO_SOURCE_me_engine  := eco/logic
ECO_SOURCE_me_top     := $(ECO_PLAN_DIR)
ECO_PORTS_me_engine   := flow/eco/engine_ports.tcl
ECO_PORTS_me_top      := $(ECO_PLAN_DIR)/top_ports.tcl
ECO_PLAN_LIBERTY      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# eco_cells LEVEL: the synthesized netlists of the level's added logic
eco_cells = $(foreach module,$(ECO_MODULES_$(1)),$(abspath $(ECO_BUILD)/logic/$(1)/$(module)/cells.v))

# The engine's term is built for area against a virtual period of 2 ns
# from input to output, a quarter of the clock's. The merge's terms read
# engine 0's head across 1.4 mm. At 118 MHz they are built for speed
# against 1.5 ns, since built for area they left the first pick 0.08 ns
# short of setup at sign-off. At 133 MHz the speed build left that path
# 0.55 ns short after ten rounds, the area build 0.05 ns short at
# sign-off, so the area build stays and its repair aims at 0.5 ns, the
# start's worst slack at the flow's extraction (+0.497 ns).
# eco/logic/*/wns.rpt gives what each build reached.
ECO_LOGIC_PERIOD_me_engine := 2.0
ECO_LOGIC_GOAL_me_engine   := area
ECO_LOGIC_PERIOD_me_top    := $(if $(grade),2.0,1.5)
ECO_LOGIC_GOAL_me_top      := $(if $(grade),area,speed)
ECO_TOP_SETUP_MARGIN       := $(if $(grade),0.5,0.3)

.PHONY: eco-plan
eco-plan: $(ECO_PLAN_DIR)/plan.done

$(ECO_PLAN_DIR)/inputs.sha256: FORCE $(TOP_DIR)/final.done
	@scripts/stamp.sh $@ -- $(TOP_VIEWS)/me_top.v eco/plan_merge.py $(ECO_PLAN_LIBERTY)

$(ECO_PLAN_DIR)/plan.done: $(ECO_PLAN_DIR)/inputs.sha256
	@echo "me_top: where the merge's tie-break enters the frozen netlist"
	@$(PYTHON) eco/plan_merge.py --netlist $(TOP_VIEWS)/me_top.v --liberty $(ECO_PLAN_LIBERTY) \
	    --out $(@D) > $(@D)/plan.log 2>&1 || { cat $(@D)/plan.log; exit 1; }
	@grep -E "^(check|splice|reused)" $(@D)/plan.rpt | sed 's/^/  /'
	@touch $@

$(addprefix $(ECO_PLAN_DIR)/,$(addsuffix .sv,$(ECO_MODULES_me_top)) top_ports.tcl): $(ECO_PLAN_DIR)/plan.done

eco-logic: $(ECO_BUILD)/logic/me_engine/cells.done $(ECO_BUILD)/logic/me_top/cells.done

$(ECO_BUILD)/logic/me_top/inputs.sha256: $(ECO_PLAN_DIR)/plan.done

$(ECO_BUILD)/logic/%/inputs.sha256: FORCE
	@scripts/stamp.sh $@ "$(SYNTH_VERSION)" "$(DONT_USE_CELLS)" "$(ECO_LOGIC_PERIOD_$*)" "$(ECO_LOGIC_GOAL_$*)" -- \
	    $(foreach module,$(ECO_MODULES_$*),$(ECO_SOURCE_$*)/$(module).sv) $(ECO_LOGIC_SCRIPTS)

$(ECO_BUILD)/logic/%/cells.done: $(ECO_BUILD)/logic/%/inputs.sha256
	@echo "synthesis of the ECO logic of $*"
	@for module in $(ECO_MODULES_$*); do \
	    $(call run_eco_logic,$$module,$(@D)/$$module,$(ECO_SOURCE_$*)/$$module.sv,$(ECO_LOGIC_PERIOD_$*),$(ECO_LOGIC_GOAL_$*)) \
	        > $(@D)/$$module.log 2>&1 || { tail -30 $(@D)/$$module.log; exit 1; }; \
	    test -s $(@D)/$$module/cells.v; \
	    echo "  $$module: $$(grep -E 'cells$$' $(@D)/$$module/cells.rpt | head -1 | awk '{print $$1}') cells"; \
	done
	@touch $@

# ------------------------------------------------------------------
# Layout change on release 1.4's routed databases
# ------------------------------------------------------------------

# eco_change LEVEL,DIR,FROZEN_RESULTS,SCRIPT,PORTS,SETUP_MARGIN,HOLD_MARGIN,PLACEMENT,SETUP_GUARD:
# the change on a copy of the frozen 6_final database, then the flow's
# final stage on it. The engine's repair margins are its flow's. The
# top's rounds go on until setup holds 0.15 ns at that extraction, since
# tops that ended at +0.031 ns (118 MHz) and +0.002 ns (133 MHz) there
# read -0.081 and -0.049 ns at sign-off's slow corner. Its repair aims
# at about the start's worst slack there (below), and the start's own
# paths are don't-touch.
eco_change = rm -rf $(FLOW_WORK_$(1)) && \
	results=$(FLOW_WORK_$(1))/results/ihp-sg13g2/$(patsubst %_eco,%,$(1))/base && \
	mkdir -p $$results && \
	cp $(3)/1_2_yosys.v $(3)/1_2_yosys.sdc $$results/ && \
	cp $(3)/6_final.odb $$results/6_0_start.odb && \
	cp $(3)/6_final.sdc $$results/6_0_start.sdc && \
	$(call flow_make,$(1)) RUN_SCRIPT=$(CURDIR)/$(4) RUN_LOG_NAME_STEM=6_0_change \
	    ECO_START=6_0_start ECO_CELLS="$(call eco_cells,$(patsubst %_eco,%,$(1)))" \
	    ECO_PORTS=$(abspath $(5)) ECO_CHANGE_SETUP_MARGIN=$(6) ECO_CHANGE_HOLD_MARGIN=$(7) ECO_CHANGE_PLACEMENT=$(8) ECO_CHANGE_SETUP_GUARD=$(9) \
	    ECO_CHANGE_ROUNDS=10 ECO_CHANGE_LIMIT_MARGIN=15 ECO_CHANGE_ANTENNA_ROUNDS=5 ECO_CHANGE_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    run > $(2)/change.log 2>&1 || { tail -40 $(2)/change.log; exit 1; }; \
	grep -h "FLW-09[67][0-9]" $(2)/change.log | sed 's/^/  /'; \
	$(call flow_make,$(1)) -o $$results/1_2_yosys.v -o $$results/1_2_yosys.sdc \
	    -o $$results/6_1_fill.odb -o $$results/6_1_fill.sdc \
	    SYNTH_NETLIST_FILES=$$results/1_2_yosys.v \
	    $$results/6_final.def $$results/6_final.v $$results/6_final.gds > $(2)/final.log 2>&1 \
	    || { tail -40 $(2)/final.log; exit 1; }; \
	cp $$results/6_1_fill.sdc $$results/6_final.sdc

# Engine
ECO_ENGINE_DIR            := $(ECO_BUILD)/route/me_engine
FLOW_CONFIG_me_engine_eco := $(FLOW_CONFIG_me_engine)
FLOW_WORK_me_engine_eco   := $(CURDIR)/$(ECO_ENGINE_DIR)/flow
ECO_ENGINE_RESULTS        := $(FLOW_WORK_me_engine_eco)/results/ihp-sg13g2/me_engine/base
ECO_ENGINE_VIEWS          := $(ECO_BUILD)/place/me_engine/views

eco-route-engine: $(ECO_ENGINE_DIR)/final.done

$(ECO_ENGINE_DIR)/inputs.sha256: FORCE $(ROUTE_DIR)/final.done $(ECO_BUILD)/logic/me_engine/cells.done
	@scripts/stamp.sh $@ "$(LAYOUT_VERSION)" "$(THREADS)" -- \
	    $(ROUTE_RESULTS)/6_final.odb $(ROUTE_RESULTS)/6_final.sdc flow/eco \
	    $(call eco_cells,me_engine) eco/eco.mk

$(ECO_ENGINE_DIR)/final.done: $(ECO_ENGINE_DIR)/inputs.sha256
	@echo "me_engine: ECO on release 1.4's routed database"
	@$(call eco_change,me_engine_eco,$(@D),$(ROUTE_RESULTS),flow/eco/engine_change.tcl,$(ECO_PORTS_me_engine),0.05,0.05,together,0.0)
	@cp $(ECO_ENGINE_RESULTS)/6_final.def $(@D)/me_engine.def
	@cp $(ECO_ENGINE_RESULTS)/6_final.v $(@D)/me_engine.v
	@cp $(ECO_ENGINE_RESULTS)/6_final.gds $(@D)/me_engine.gds
	@touch $@

eco-views-engine: $(ECO_ENGINE_VIEWS)/views.done

$(ECO_ENGINE_VIEWS)/views.done: $(ECO_ENGINE_DIR)/final.done flow/common/abstract.tcl
	@echo "me_engine: ECO views"
	@mkdir -p $(@D)
	@for corner in $(VIEW_CORNERS); do \
	    $(call flow_make,me_engine_eco) RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	        ABSTRACT_SOURCE=6_final CORNERS=$$corner RUN_LOG_NAME_STEM=abstract_$$corner \
	        run > $(ECO_ENGINE_DIR)/abstract_$$corner.log 2>&1 \
	        || { tail -30 $(ECO_ENGINE_DIR)/abstract_$$corner.log; exit 1; }; \
	    cp $(ECO_ENGINE_RESULTS)/me_engine_$$corner.lib $(@D)/me_engine_$$corner.lib; \
	done
	@cp $(ECO_ENGINE_RESULTS)/me_engine.lef $(@D)/me_engine.lef
	@cp $(ECO_ENGINE_DIR)/me_engine.def $(ECO_ENGINE_DIR)/me_engine.gds $(@D)/
	@if cmp -s $(@D)/me_engine.lef $(ENGINE_VIEWS)/me_engine.lef; then \
	    echo "  the ECO engine's LEF abstract equals release 1.4's"; \
	else \
	    echo "  the ECO engine's LEF abstract differs from release 1.4's"; exit 1; \
	fi
	@touch $@

eco-signoff-engine: $(ECO_ENGINE_VIEWS)/views.done $(ECO_BUILD)/synth/me_engine/synth.v eco-sources
	signoff run signoff/me_engine$(grade)_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO_BUILD)/signoff/me_engine

# Top, on the ECO engine's views
ECO_TOP_DIR            := $(ECO_BUILD)/place/me_top
FLOW_CONFIG_me_top_eco := $(FLOW_CONFIG_me_top)
FLOW_WORK_me_top_eco   := $(CURDIR)/$(ECO_TOP_DIR)/flow
ECO_TOP_RESULTS        := $(FLOW_WORK_me_top_eco)/results/ihp-sg13g2/me_top/base
ECO_TOP_BUDGET_VIEW    := $(ECO_TOP_DIR)/budget_view/me_engine_slow.lib
ECO_TOP_VIEWS          := $(ECO_TOP_DIR)/views
FLOW_TOOL_VARS_me_top_eco = ENGINE_VIEWS=$(abspath $(ECO_ENGINE_VIEWS)) $(FLOW_TOOL_VARS_me_top_tree) \
	ENGINE_BUDGET_VIEW=$(abspath $(ECO_TOP_BUDGET_VIEW))

eco-route-top: $(ECO_TOP_DIR)/final.done

$(ECO_TOP_DIR)/inputs.sha256: FORCE $(TOP_DIR)/final.done $(ECO_ENGINE_VIEWS)/views.done $(ECO_BUILD)/logic/me_top/cells.done
	@scripts/stamp.sh $@ "$(LAYOUT_VERSION)" "$(THREADS)" -- \
	    $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc flow/eco flow/me_top/budget_view.tcl \
	    $(call eco_cells,me_top) $(ECO_PORTS_me_top) eco/eco.mk \
	    $(addprefix $(ECO_ENGINE_VIEWS)/,me_engine.lef me_engine_slow.lib me_engine_fast.lib me_engine.gds)

$(ECO_TOP_DIR)/final.done: $(ECO_TOP_DIR)/inputs.sha256
	@echo "me_top: ECO on release 1.4's routed database"
	@mkdir -p $(dir $(ECO_TOP_BUDGET_VIEW))
	@BUDGET_SDC=$(call sdc,me_engine,func) BUDGET_LIB_IN=$(ECO_ENGINE_VIEWS)/me_engine_slow.lib \
	    BUDGET_LIB_OUT=$(ECO_TOP_BUDGET_VIEW) tclsh flow/me_top/budget_view.tcl | sed 's/^/  /'
	@$(call eco_change,me_top_eco,$(@D),$(TOP_RESULTS),flow/eco/top_change.tcl,$(ECO_PORTS_me_top),$(ECO_TOP_SETUP_MARGIN),0.1,together,0.15)
	@mkdir -p $(ECO_TOP_VIEWS)
	@LAYOUT_DB=$(ECO_TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_TOP_VIEWS)/me_top.def.tmp \
	    $(call run_layout_script,flow/me_top/handoff.tcl,$(@D)/handoff.log) > /dev/null
	@mv $(ECO_TOP_VIEWS)/me_top.def.tmp $(ECO_TOP_VIEWS)/me_top.def
	@cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_VIEWS)/me_top.v
	@cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_VIEWS)/me_top.gds
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_TOP_VIEWS)/me_top.def PICTURE_FILE=$(@D)/routed.png \
	    PICTURE_WIDTH=1600 PICTURE_LEFS="$(call flow_variable,me_top_eco,TECH_LEF) \
	    $(call flow_variable,me_top_eco,SC_LEF) $(call flow_variable,me_top_eco,ADDITIONAL_LEFS)" \
	    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(@D)/picture.log \
	    flow/common/picture.tcl > /dev/null
	@touch $@

eco-signoff-top: $(ECO_TOP_DIR)/final.done $(ECO_BUILD)/synth/me_top/synth.v eco-sources
	signoff run signoff/me_top$(grade)_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO_BUILD)/signoff/me_top

# ------------------------------------------------------------------
# Own checks and the whole ECO sign-off of a grade
# ------------------------------------------------------------------

.PHONY: eco-own-signoff eco-signoff-grade

# The project's own checks on the ECO layouts and their sign-off runs.
# The floorplan is the frozen engine's, which the ECO leaves as it is.
eco-own-signoff:
	$(MAKE) --no-print-directory own-signoff OWN_DIR=$(ECO_BUILD)/signoff/own \
	    OWN_ENGINE_NETLIST=$(ECO_ENGINE_DIR)/me_engine.v OWN_ENGINE_LEF=$(ECO_ENGINE_VIEWS)/me_engine.lef \
	    OWN_ENGINE_RESULTS=$(ECO_ENGINE_RESULTS) OWN_TOP_DIR=$(ECO_TOP_VIEWS) \
	    OWN_ENGINE_SIGNOFF=$(ECO_BUILD)/signoff/me_engine OWN_TOP_SIGNOFF=$(ECO_BUILD)/signoff/me_top \
	    LIBERTY_TOP_VIEWS=$(ECO_TOP_HANDOFF)

# After the frozen levels of the grade: the ECO engine, then the ECO top,
# whose levels check reads the engine's run, then the own checks
eco-signoff-grade:
	$(MAKE) eco-signoff-engine SIGNOFF_ARGS=--release
	$(MAKE) eco-signoff-top SIGNOFF_ARGS=--release
	$(MAKE) eco-views-top
	$(MAKE) eco-own-signoff

# ------------------------------------------------------------------
# Hand-off views of the ECO top
# ------------------------------------------------------------------

# As for the frozen top: each corner in a session of its own, timed on
# the ECO top's sign-off extraction of that corner
ECO_TOP_HANDOFF  := $(ECO_TOP_DIR)/handoff
ECO_TOP_VIEW_SPEF := $(ECO_BUILD)/signoff/me_top/parasitics
ECO_TOP_TYP_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(abspath $(ECO_ENGINE_VIEWS))/me_engine_typ.lib

.PHONY: eco-views-top

eco-views-top: $(ECO_TOP_HANDOFF)/views.done

$(ECO_TOP_HANDOFF)/views.done: $(ECO_TOP_DIR)/final.done flow/common/abstract.tcl
	@echo "me_top: ECO hand-off views"
	@for view in $(ECO_TOP_TYP_LIBS) $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP_VIEW_SPEF)/$(top_view_spef_$(corner))); do \
	    test -f $$view || { echo "missing $$view: the typical Liberty, or sign-off's extraction (make eco-signoff-top)"; exit 1; }; \
	done
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for corner in $(TOP_VIEW_CORNERS); do \
	    $(call flow_make,me_top_eco) RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	        ADDITIONAL_TYP_LIBS="$(ECO_TOP_TYP_LIBS)" ENGINE_BUDGET_VIEW=$(abspath $(ECO_ENGINE_VIEWS))/me_engine_slow.lib \
	        ABSTRACT_SOURCE=6_final CORNERS=$$corner RUN_LOG_NAME_STEM=abstract_$$corner \
	        ABSTRACT_SPEF=$(abspath $(ECO_TOP_VIEW_SPEF))/$$(case $$corner in slow) echo $(top_view_spef_slow);; \
	            typ) echo $(top_view_spef_typ);; fast) echo $(top_view_spef_fast);; esac) \
	        run > $(ECO_TOP_DIR)/abstract_$$corner.log 2>&1 \
	        || { tail -30 $(ECO_TOP_DIR)/abstract_$$corner.log; exit 1; }; \
	    cp $(ECO_TOP_RESULTS)/me_top_$$corner.lib $(@D)/me_top_$$corner.lib; \
	done
	@cp $(ECO_TOP_RESULTS)/me_top.lef $(@D)/me_top.lef
	@cp $(ECO_TOP_VIEWS)/me_top.def $(ECO_TOP_VIEWS)/me_top.v $(ECO_TOP_VIEWS)/me_top.gds $(@D)/
	@cp $(ECO_TOP_RESULTS)/6_final.spef $(@D)/me_top.spef
	@cp $(call sdc,me_top,func) $(@D)/me_top.func.sdc
	@cp $(call sdc,me_top,shift) $(@D)/me_top.shift.sdc
	@ls $(@D)
	@touch $@

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: eco-check

# The ECO configurations are those that eco/configs.py writes; their
# lock, design and bench checks run on the patched copy, the bench of
# both levels at 118 MHz as for the frozen design, and the patched
# testbench must fail on the frozen RTL.
eco-check: eco-sources
	$(PYTHON) eco/configs.py --check
	signoff run signoff/me_engine_eco.toml -j $(CHECK_THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci-eco-engine
	signoff run signoff/me_top_eco.toml -j $(CHECK_THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci-eco-top
	signoff run signoff/me_engine_133_eco.toml -j $(CHECK_THREADS) --only lock,design --out $(BUILD)/signoff-ci-eco-engine-133
	signoff run signoff/me_top_133_eco.toml -j $(CHECK_THREADS) --only lock,design --out $(BUILD)/signoff-ci-eco-top-133
	$(MAKE) --no-print-directory eco-bench-frozen THREADS=$(CHECK_THREADS)
