# ------------------------------------------------------------------
# power.mk
# Power estimates, breakdown, memory use and the full DRC
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Estimate of one stage
# ------------------------------------------------------------------

# make power-top POWER_STAGE=4_1_cts: the workload power of the top's
# database at that stage, at the typical corner on estimated wires. The
# toggle rates are those of this grade's last top sign-off, so a changed
# RTL counts only where its registers keep their names and rates.
POWER_STAGE    ?= 5_1_grt
POWER_ACTIVITY ?= $(BUILD)/signoff/me_top/activity/activity.tcl
POWER_ENGINE   ?= $(BUILD)/signoff/me_engine/report.json
POWER_TYP_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(abspath $(TOP_ENGINE_VIEWS))/me_engine_typ.lib

power-top:
	@for input in $(TOP_RESULTS)/$(POWER_STAGE).odb $(POWER_ACTIVITY) $(POWER_ENGINE) \
	    $(TOP_ENGINE_VIEWS)/me_engine_typ.lib; do \
	    test -f $$input || { echo "power estimate: missing $$input"; exit 1; }; \
	done
	@POWER_LIBS="$(POWER_TYP_LIBS)" POWER_DB=$(TOP_RESULTS)/$(POWER_STAGE).odb \
	    POWER_SDC=$(call sdc,me_top,func) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_ENGINE_MW=$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(POWER_ENGINE)) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    LAYER_PARASITICS_FILE=$(call flow_variable,me_top,LAYER_PARASITICS_FILE) \
	    POWER_REPORT=$(TOP_DIR)/power_$(POWER_STAGE).rpt \
	    $(call run_layout_script,flow/me_top/power_estimate.tcl,$(TOP_DIR)/power_$(POWER_STAGE).log) > /dev/null
	@cat $(TOP_DIR)/power_$(POWER_STAGE).rpt

# ------------------------------------------------------------------
# Breakdown of a sign-off run
# ------------------------------------------------------------------

# make power-breakdown POWER_RUN=t79: the tables of the specification's
# power section, from this grade's top and engine sign-off runs
POWER_RUN ?= $(error give the run's name, as POWER_RUN=NAME)

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --signoff $(BUILD)/signoff/me_top \
	    --netlist $(TOP_DIR)/views/me_top.v --engine-signoff $(BUILD)/signoff/me_engine \
	    --engine-netlist $(ROUTE_RESULTS)/6_final.v --run $(POWER_RUN) \
	    --out doc/generated/power_$(POWER_RUN).rst

# ------------------------------------------------------------------
# Memory use on the workload
# ------------------------------------------------------------------

memory-use:
	tests/memory_use/run.sh

# ------------------------------------------------------------------
# The kit's full DRC deck
# ------------------------------------------------------------------

# The release bars leave the kit's extra rule sets out above 10,000
# cells. These runs add them on this grade's final layouts, each level
# with its own configuration and folder. They take hours on the top.
full-drc: full-drc-engine full-drc-top

full-drc-engine:
	signoff run signoff/me_engine$(grade)_full_drc.toml --only drc -j $(THREADS) \
	    --out $(BUILD)/full-drc/me_engine

full-drc-top:
	signoff run signoff/me_top$(grade)_full_drc.toml --only drc -j $(THREADS) \
	    --out $(BUILD)/full-drc/me_top

.PHONY: power-top power-breakdown memory-use full-drc full-drc-engine full-drc-top
