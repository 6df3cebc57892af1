# ------------------------------------------------------------------
# handoff.mk
# Hand-off folder and the pin list
# ------------------------------------------------------------------

.PHONY: handoff handoff-grade handoff-pins handoff-bad-case pin-list pin-list-bad-case

# ------------------------------------------------------------------
# Signed-off runs
# ------------------------------------------------------------------

# What make signoff leaves, for each grade: the ECO layouts of release
# 1.5 and their sign-off runs. The run names are those of the README's
# results, and the commit is the checkout's own; a new
# sign-off run gives them on the command line. The commit is checked
# against every source that sign-off read.
HANDOFF_ENGINE_RUN_118 := e12
HANDOFF_TOP_RUN_118    := t121
HANDOFF_ENGINE_RUN_133 := e13
HANDOFF_TOP_RUN_133    := t122
HANDOFF_ENGINE_RUN     ?= $(HANDOFF_ENGINE_RUN_$(GRADE))
HANDOFF_TOP_RUN        ?= $(HANDOFF_TOP_RUN_$(GRADE))
HANDOFF_COMMIT         ?= $(shell git rev-parse --short HEAD)
HANDOFF_VIEWS_COMMIT   ?= $(HANDOFF_COMMIT)
HANDOFF_ENGINE_SIGNOFF ?= $(ECO_BUILD)/signoff/me_engine
HANDOFF_TOP_SIGNOFF    ?= $(ECO_BUILD)/signoff/me_top
HANDOFF_ENGINE_LAYOUT  ?= $(ECO_ENGINE_DIR)
HANDOFF_ENGINE_VIEWS   ?= $(ECO_ENGINE_VIEWS)
HANDOFF_TOP_LAYOUT     ?= $(ECO_TOP_VIEWS)
HANDOFF_TOP_VIEWS      ?= $(ECO_TOP_HANDOFF)

HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_WORK  := $(BUILD)/handoff-work
PIN_LIST      := doc/generated/north_pins$(grade).rst
# The list as the hand-off builds it again, under the committed list's
# name, which its banner carries
HANDOFF_PINS  := $(HANDOFF_WORK)/pins/$(notdir $(PIN_LIST))

handoff_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# ------------------------------------------------------------------
# Files and where they come from
# ------------------------------------------------------------------

# handoff_files TOP_VIEWS: name, source and origin of every file
handoff_files = \
	me_top.gds $(HANDOFF_TOP_LAYOUT)/me_top.gds top-layout \
	me_top.v $(HANDOFF_TOP_LAYOUT)/me_top.v top-layout \
	me_top.lef $(1)/me_top.lef top-views \
	$(foreach corner,slow typ fast,me_top_$(corner).lib $(1)/me_top_$(corner).lib top-views) \
	me_engine.lef $(HANDOFF_ENGINE_VIEWS)/me_engine.lef engine-views \
	$(foreach corner,slow typ fast,me_engine_$(corner).lib $(HANDOFF_ENGINE_VIEWS)/me_engine_$(corner).lib engine-views) \
	me_engine.v $(HANDOFF_ENGINE_LAYOUT)/me_engine.v engine-layout \
	$(foreach corner,$(handoff_corners),me_top_$(corner).spef $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef top-signoff) \
	$(foreach corner,$(handoff_corners),me_engine_$(corner).spef $(HANDOFF_ENGINE_SIGNOFF)/parasitics/$(corner).spef engine-signoff) \
	$(foreach level,me_top me_engine,$(foreach mode,func shift,$(level).$(mode).sdc $(call sdc,$(level),$(mode)) constraints)) \
	north_pins.rst $(HANDOFF_PINS) top-pins \
	engine_budgets.rst $(TABLES_BUDGETS) documents \
	bank_timing.rst $(TABLES_BANKS) documents \
	integration.rst doc/integration.rst documents

# package_args ENGINE_SIGNOFF,TOP_SIGNOFF,TOP_VIEWS,OUT
package_args = --out $(4) --engine-signoff $(1) --top-signoff $(2) \
	--engine-run $(HANDOFF_ENGINE_RUN) --top-run $(HANDOFF_TOP_RUN) \
	--commit $(HANDOFF_COMMIT) --views-commit $(HANDOFF_VIEWS_COMMIT) \
	--engine-layout $(HANDOFF_ENGINE_LAYOUT) --top-views $(3) \
	$(call file_args,$(call handoff_files,$(3)))

# file_args LIST: the list in threes, each after --file
file_args = $(if $(1),--file $(wordlist 1,3,$(1)) $(call file_args,$(wordlist 4,$(words $(1)),$(1))))

# ------------------------------------------------------------------
# Pin list as built
# ------------------------------------------------------------------

pin_list = $(PYTHON) scripts/handoff/pin_list.py --def $(HANDOFF_TOP_LAYOUT)/me_top.def --run $(HANDOFF_TOP_RUN) --out $(1)

pin-list:
	$(call pin_list,$(PIN_LIST))

# The committed table must be the one that the signed-off DEF gives.
handoff-pins:
	@$(call pin_list,$(HANDOFF_PINS))
	@cmp -s $(HANDOFF_PINS) $(PIN_LIST) \
	    || { echo "FAIL handoff: $(PIN_LIST) is not the list of $(HANDOFF_TOP_LAYOUT)/me_top.def, see make pin-list"; exit 1; }

pin-list-bad-case:
	@mkdir -p $(HANDOFF_WORK)
	@if $(PYTHON) scripts/handoff/pin_list.py --def $(OWN_CASES)/north_pins_swapped.def --run case \
	    --out $(HANDOFF_WORK)/pins_swapped.rst > $(HANDOFF_WORK)/pins_swapped.log 2>&1; then \
	    echo "the pin list passed on $(OWN_CASES)/north_pins_swapped.def"; exit 1; fi
	@grep "^FAIL pin_list: .*px_data.4. where px_data.3. belongs" $(HANDOFF_WORK)/pins_swapped.log
	@echo "the pin list fails on $(OWN_CASES)/north_pins_swapped.def, as it must"

# ------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------

# Reads what make signoff built, and builds and signs off nothing: one
# folder for each grade.
handoff:
	@for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory handoff-grade GRADE=$$grade || exit 1; \
	done

handoff-grade: handoff-pins
	@test -n "$(HANDOFF_ENGINE_RUN)" -a -n "$(HANDOFF_TOP_RUN)" \
	    || { echo "FAIL handoff: no signed-off runs named for grade $(GRADE)"; exit 1; }
	@$(PYTHON) scripts/handoff/package.py \
	    $(call package_args,$(HANDOFF_ENGINE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_VIEWS),$(HANDOFF_DIR))
	@ls $(HANDOFF_DIR)

# Each must stop the hand-off: a top sign-off whose verdict is FAIL,
# and a top views folder without the typical Liberty.
handoff-bad-case: handoff-pins
	@rm -rf $(HANDOFF_WORK)/failed $(HANDOFF_WORK)/views
	@mkdir -p $(HANDOFF_WORK)/failed $(HANDOFF_WORK)/views
	@sed 's/"verdict": *"PASS"/"verdict": "FAIL"/' $(HANDOFF_TOP_SIGNOFF)/report.json > $(HANDOFF_WORK)/failed/report.json
	@grep -q '"verdict": "FAIL"' $(HANDOFF_WORK)/failed/report.json
	@if $(PYTHON) scripts/handoff/package.py $(call package_args,$(HANDOFF_ENGINE_SIGNOFF),$(HANDOFF_WORK)/failed,\
	    $(HANDOFF_TOP_VIEWS),$(HANDOFF_WORK)/out) > $(HANDOFF_WORK)/failed.log 2>&1; then \
	    echo "the hand-off passed on a failed sign-off"; exit 1; fi
	@grep "^FAIL handoff: .*ends in FAIL" $(HANDOFF_WORK)/failed.log
	@cp $(HANDOFF_TOP_VIEWS)/me_top.def $(HANDOFF_TOP_VIEWS)/me_top.lef $(HANDOFF_TOP_VIEWS)/me_top_slow.lib \
	    $(HANDOFF_TOP_VIEWS)/me_top_fast.lib $(HANDOFF_WORK)/views/
	@if $(PYTHON) scripts/handoff/package.py $(call package_args,$(HANDOFF_ENGINE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF),\
	    $(HANDOFF_WORK)/views,$(HANDOFF_WORK)/out) > $(HANDOFF_WORK)/views.log 2>&1; then \
	    echo "the hand-off passed without the top's typical Liberty"; exit 1; fi
	@grep "^FAIL handoff: .*me_top_typ.lib" $(HANDOFF_WORK)/views.log
	@echo "the hand-off stops on a failed sign-off and on a missing view, as it must"
