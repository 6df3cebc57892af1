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

include tools/tools.mk

# The platform's cells that synthesis must not pick (its DONT_USE_CELLS)
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Mutants join the CI checks once the testbench passes: make check CHECK_MUTANTS=1
CHECK_MUTANTS ?= 0
comma         := ,
CHECK_GROUPS  := lock,design,bench$(if $(filter 1,$(CHECK_MUTANTS)),$(comma)mutants)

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
.PHONY: FORCE all help synth check bench place-engine eqcheck early signoff \
	early-engine early-top floorplan-check floorplan-check-top floorplan-bad-case lock-design-bench \
	lock-design-bench-engine lock-design-bench-top clean

all: synth

help:
	@echo "make synth         synthesis of both levels (build/synth/LEVEL)"
	@echo "make check         what CI runs"
	@echo "make bench         the testbench on the RTL, by sign-off's design and bench checks"
	@echo "make place-engine  the engine's flow through global placement"
	@echo "make eqcheck       equivalence of the placed engine against its RTL"
	@echo "make early         sign-off's early constraint checks on every level"
	@echo "make floorplan-check  floorplan and scan targets of the placed engine and the flow settings"
	@echo "make signoff       the whole sign-off (not ready: fails)"

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: build/synth/me_engine/synth.v build/synth/me_top/synth.v
	@for level in $(LEVELS); do \
	    echo "$$level:"; sed 's/^/  /' build/synth/$$level/cell_counts.txt; \
	    echo "  worst slack at 8.474 ns: $$(cat build/synth/$$level/wns.rpt)"; \
	done

build/synth/%/inputs.sha256: FORCE
	@scripts/stamp.sh $@ "$(SYNTH_VERSION)" "$(THREADS)" "$(DONT_USE_CELLS)" \
	    "$(BLACKBOXES_$*)" "$(RESETS_$*)" "$(RTL_$*)" -- \
	    $(RTL_$*) constraints/$*.func.sdc $(SYNTH_SCRIPTS) designs/$*.json

build/synth/%/synth.v: build/synth/%/inputs.sha256
	@echo "synthesis of $*"
	@$(call run_synthesis,$*,$(@D),constraints/$*.func.sdc,$(RTL_$*),$(BLACKBOXES_$*),$(RESETS_$*)) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@test -s $@
	@$(PYTHON) scripts/count_cells.py $@ $* > $(@D)/cell_counts.txt

# ------------------------------------------------------------------
# Engine through global placement
# ------------------------------------------------------------------

FLOW_CONFIG_me_engine := flow/me_engine/config.mk
FLOW_WORK_me_engine   := $(CURDIR)/build/place/me_engine/flow
# The flow runs its stages one at a time, apart from this make's jobs and options.
flow_make = env -u MAKEFLAGS -u MFLAGS make -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG_$(1)) WORK_HOME=$(FLOW_WORK_$(1)) \
	NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS)
flow_variable = $$($(call flow_make,$(1)) print-$(2) | sed -n 's/^$(2): //p')

place-engine: build/place/me_engine/placed.def

build/place/me_engine/inputs.sha256: FORCE build/synth/me_engine/synth.v
	@scripts/stamp.sh $@ "$(LAYOUT_VERSION)" "$(THREADS)" -- \
	    build/synth/me_engine/synth.v flow/me_engine $(wildcard flow/common) \
	    constraints scripts/export_layout.tcl

build/place/me_engine/placed.def: build/place/me_engine/inputs.sha256 build/synth/me_engine/synth.v
	@echo "flow of me_engine through global placement"
	@test -f $(FLOW_CONFIG_me_engine) || { echo "missing $(FLOW_CONFIG_me_engine)"; exit 1; }
	@test -n "$(LAYOUT_EXE)" || { echo "the layout tool is not installed"; exit 1; }
	rm -rf $(FLOW_WORK_me_engine) $(@D)/placed.*
	results=$(call flow_variable,me_engine,RESULTS_DIR); \
	sdc=$(call flow_variable,me_engine,SDC_FILE); \
	mkdir -p $$results $(@D); \
	cp build/synth/me_engine/synth.v $$results/1_2_yosys.v; \
	cp $$sdc $$results/1_2_yosys.sdc; \
	$(call flow_make,me_engine) -o $$results/1_2_yosys.v -o $$results/1_2_yosys.sdc \
	    SYNTH_NETLIST_FILES=$(CURDIR)/build/synth/me_engine/synth.v \
	    $$results/3_3_place_gp.odb > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }; \
	LAYOUT_DB=$$results/3_3_place_gp.odb LAYOUT_DEF=$(@D)/placed.def.tmp LAYOUT_NETLIST=$(@D)/placed.v \
	    $(call run_layout_script,scripts/export_layout.tcl,$(@D)/export.log) > /dev/null
	mv $(@D)/placed.def.tmp $@

# ------------------------------------------------------------------
# Equivalence of the placed engine
# ------------------------------------------------------------------

eqcheck: build/eqcheck/me_engine/passed

build/eqcheck/me_engine/inputs.sha256: FORCE build/place/me_engine/placed.def build/synth/me_engine/synth.v
	@scripts/stamp.sh $@ "$(EQUIV_VERSION)" "$(SYNTH_VERSION)" "$(THREADS)" "$(EQUIV_WALL_S)" -- \
	    build/place/me_engine/placed.v build/synth/me_engine/stages $(RTL_me_engine) $(EQUIV_SCRIPTS)

build/eqcheck/me_engine/passed: build/eqcheck/me_engine/inputs.sha256 build/place/me_engine/placed.def
	@echo "equivalence of the placed engine against its RTL"
	rm -f $@
	$(call run_equivalence,me_engine,build/place/me_engine/placed.v,build/eqcheck/me_engine/run,build/synth/me_engine/stages,$(CLOCKS_me_engine),$(BLACKBOXES_me_engine),$(RTL_me_engine))
	touch $@

# ------------------------------------------------------------------
# Sign-off checks
# ------------------------------------------------------------------

signoff_run = signoff run signoff/$(1).toml -j $(THREADS)

lock-design-bench: lock-design-bench-engine lock-design-bench-top

lock-design-bench-engine:
	$(call signoff_run,me_engine) --only $(CHECK_GROUPS) --out build/signoff-ci-engine

lock-design-bench-top:
	$(call signoff_run,me_top) --only $(CHECK_GROUPS) --out build/signoff-ci-top

bench:
	$(call signoff_run,me_top) --only design,bench --out build/signoff-bench-top

early: early-engine early-top

early-engine: build/place/me_engine/placed.def
	$(call signoff_run,me_engine) --early build/place/me_engine/placed.def --out build/signoff-early-engine

early-top: build/synth/me_top/synth.v
	$(call signoff_run,me_top) --early build/synth/me_top/synth.v --out build/signoff-early-top

signoff:
	@echo "make signoff: the routed flow of both levels is not in place yet, so there is nothing to sign off."
	@echo "Run 'make check' for the checks that exist."
	@exit 1

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------

floorplan-check: build/place/me_engine/placed.def
	$(PYTHON) scripts/check_floorplan.py --level me_engine --def build/place/me_engine/placed.def \
	    --config $(FLOW_CONFIG_me_engine) --synth build/synth/me_engine/synth.v
	$(PYTHON) scripts/check_floorplan.py --level me_top --config flow/me_top/config.mk

# The top is placed outside CI, so its placed DEF is given by hand:
# make floorplan-check-top TOP_DEF=path/to/placed.def
TOP_DEF ?=

floorplan-check-top:
	@test -n "$(TOP_DEF)" || { echo "give TOP_DEF, the placed DEF of me_top"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level me_top --def $(TOP_DEF) --config flow/me_top/config.mk

# The check must fail on an engine pin placed on the south edge.
floorplan-bad-case:
	! $(PYTHON) scripts/check_floorplan.py --level me_engine --def tests/cases/floorplan/engine_pin_south.def \
	    > build/floorplan-bad-case.log 2>&1
	grep -q "FAIL pins: .*rreq_valid.*south" build/floorplan-bad-case.log
	@echo "the floorplan check fails on tests/cases/floorplan/engine_pin_south.def, as it must"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

check: lock-design-bench place-engine eqcheck early floorplan-check floorplan-bad-case
	@echo "make check: all passed"

clean:
	rm -rf build/synth build/place/me_engine/flow build/place/me_engine/placed.* build/eqcheck build/signoff-ci-* build/signoff-early-* build/signoff-bench-*
