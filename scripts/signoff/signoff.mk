# ------------------------------------------------------------------
# signoff.mk
# The project's own sign-off checks
# ------------------------------------------------------------------

.PHONY: own-signoff own-bad-cases own-cases \
	own-scan-engine own-scan-top own-timing-engine own-timing-flat own-utilization \
	own-channels own-topmetal2 own-ir-split own-north-pins own-clock-slew-engine own-clock-slew-top \
	own-clock-arrival own-clock-arrival-bad-case own-scan-bad-case own-timing-bad-case own-utilization-bad-case own-channels-bad-case \
	own-topmetal2-bad-case own-ir-split-bad-case own-north-pins-bad-case own-clock-slew-bad-case

OWN_DIR       := $(BUILD)/signoff/own
OWN_CASES     := tests/cases/signoff
OWN_THREADS   ?= 3
own-%: THREADS = $(OWN_THREADS)
own-%: SIM_THREADS = $(OWN_THREADS)

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

OWN_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_CELL_LIB  := $(OWN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
OWN_LEFS      := $(addprefix $(OWN_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
	RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
OWN_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
OWN_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The engine's routed layout and the top's, once it is routed
OWN_ENGINE_NETLIST   ?= $(BUILD)/route/me_engine/me_engine.v
OWN_ENGINE_FLOORPLAN ?= $(BUILD)/route/me_engine/flow/results/ihp-sg13g2/me_engine/base/2_1_floorplan.odb
OWN_ENGINE_LEF       ?= $(BUILD)/place/me_engine/views/me_engine.lef
OWN_ENGINE_RESULTS   ?= $(BUILD)/route/me_engine/flow/results/ihp-sg13g2/me_engine/base
OWN_TOP_DIR          ?= $(BUILD)/place/me_top/views
OWN_TOP_NETLIST      ?= $(OWN_TOP_DIR)/me_top.v
OWN_TOP_DEF          ?= $(OWN_TOP_DIR)/me_top.def
OWN_TOP_GDS          ?= $(OWN_TOP_DIR)/me_top.gds

# Sign-off runs, for their extracted parasitics and IR-drop figures
OWN_ENGINE_SIGNOFF ?= $(BUILD)/signoff/me_engine
OWN_TOP_SIGNOFF    ?= $(BUILD)/signoff/me_top

# Hand-off list of the north-edge pins as built
OWN_NORTH_PIN_LIST ?= $(OWN_DIR)/north_pins.csv

# Corners: cell and SRAM Liberty, and the parasitics that sign-off extracts.
# The SRAMs are timed by the kit's own Liberty, as in the flow.
OWN_SRAM_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
own_libs_slow := $(OWN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(addprefix $(OWN_SRAM_LIB)/,RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib)
own_libs_fast := $(OWN_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(addprefix $(OWN_SRAM_LIB)/,RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
	RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib)
own_spef_slow := parasitics/slow_1p08V_125C.spef
own_spef_fast := parasitics/fast_1p32V_m40C.spef
OWN_SESSIONS  := func:slow func:fast shift:slow shift:fast

own_mode   = $(word 1,$(subst :, ,$(1)))
own_corner = $(word 2,$(subst :, ,$(1)))

# own_run NAME,LOG,COMMAND: run a check, keep its output in the log and
# show its result line; no result line is a failure
own_run = mkdir -p $(dir $(strip $(2))); status=0; ( $(3) ) > $(2) 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|SKIP) $(1):" $(2) | tail -1 | grep . \
	    || { echo "FAIL $(1): no result line, see $(2)"; status=1; }; \
	if [ $$status -ne 0 ] && grep -q "^PASS $(1):" $(2); then \
	    echo "FAIL $(1): exit $$status after its result, see $(2)"; fi; \
	exit $$status

# own_expect_failure NAME,LOG,PATTERN,COMMAND: the check must fail with a
# result line matching the pattern
own_expect_failure = mkdir -p $(dir $(strip $(2))); \
	if ( $(4) ) > $(2) 2>&1; then echo "$(1) passed on a bad input, see $(strip $(2))"; exit 1; fi; \
	grep -E "$(strip $(3))" $(2) | tail -1 | grep . \
	    || { echo "$(1) failed without the expected line, see $(strip $(2))"; exit 1; }

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# own_scan TOP,NETLISTS,TEST_MODE,DIR[,SIMULATED]: each step stops the check,
# since the shell's exit on error does not hold inside a tested subshell.
# SIMULATED replaces the netlists in the simulation only, so a fault copy
# is judged against the values traced in the good netlist.
own_scan = mkdir -p $(4) || exit 1; \
	$(PYTHON) scripts/signoff/scan_shift.py prepare --top $(1) $(addprefix --netlist ,$(2)) \
	    $(addprefix --simulated-netlist ,$(5)) --liberty $(OWN_CELL_LIB) --test-mode $(3) --out $(4) || exit 1; \
	yosys -q -p "read_liberty -ignore_miss_func $(OWN_CELL_LIB); write_verilog -noattr $(4)/cells.v" \
	    > $(4)/cells.log 2>&1 || { echo "FAIL scan_shift: no cell models from $(OWN_CELL_LIB), see $(4)/cells.log"; exit 1; }; \
	status=0; $(call run_simulation,$(4)/files.f,scan_shift_tb,$(4)/simulation.log,^CAPTURE DONE errors 0$$) \
	    || status=$$?; \
	$(PYTHON) scripts/signoff/scan_shift.py judge --chains $(4)/chains.txt --resets $(4)/resets.txt \
	    --log $(4)/simulation.log --status $$status

own-scan-engine:
	@$(call own_run,scan_shift,$(OWN_DIR)/scan-engine/check.log,\
	    $(call own_scan,me_engine,$(OWN_ENGINE_NETLIST),1,$(OWN_DIR)/scan-engine))

own-scan-top:
	@$(call own_run,scan_shift,$(OWN_DIR)/scan-top/check.log,\
	    $(call own_scan,me_top,$(OWN_ENGINE_NETLIST) $(OWN_TOP_NETLIST),1,$(OWN_DIR)/scan-top))

# Fault 5 of the design review: with test_mode at 0 a 0 reaching the
# reset synchronizer's second stage clears the domain, and the flush fails.
# A netlist whose chain ends on a first stage, beside a flop on no chain,
# fails the tracing. Fault 15: an engine copy with one clear pin tied high
# must fail the reset capture on that flop alone.
OWN_TIED_FLOP   := u_best.best_dx[0]$$_DFF_PP0_
OWN_TIED_NAME   := u_best\.best_dx\[0\]
OWN_TIED_ENGINE := $(OWN_DIR)/cases/scan-tied-clear/me_engine.v

own-scan-bad-case:
	@$(call own_expect_failure,scan_shift,$(OWN_DIR)/cases/scan_test_mode_0.log,\
	    ^FAIL scan_shift: .*test_mode 0.*: chain 0: [0-9]+ wrong bits,\
	    $(call own_scan,me_engine,$(OWN_ENGINE_NETLIST),0,$(OWN_DIR)/cases/scan-test-mode-0))
	@$(call own_expect_failure,scan_shift,$(OWN_DIR)/cases/scan_bad_chain.log,\
	    chain 0 ends on a synchronizer's first stage,\
	    $(PYTHON) scripts/signoff/scan_shift.py prepare --top scan_case --netlist $(OWN_CASES)/scan_bad_chain.v \
	        --liberty $(OWN_CELL_LIB) --out $(OWN_DIR)/cases/scan-bad-chain)
	@grep -E "^  [0-9]+ of [0-9]+ flops on no chain" $(OWN_DIR)/cases/scan_bad_chain.log
	@$(PYTHON) $(OWN_CASES)/tie_clear_pin.py --netlist $(OWN_ENGINE_NETLIST) --flop '$(OWN_TIED_FLOP)' \
	    --out $(OWN_TIED_ENGINE)
	@$(call own_expect_failure,scan_shift,$(OWN_DIR)/cases/scan_tied_clear.log,\
	    ^FAIL scan_shift: .*on no reset tree: rst_n capture$(comma) chain [0-9]+: $(OWN_TIED_NAME)[^ ;]* reads 1$$,\
	    $(call own_scan,me_engine,$(OWN_ENGINE_NETLIST),1,$(OWN_DIR)/cases/scan-tied-clear,$(OWN_TIED_ENGINE)))
	@echo "the scan shift check fails with test_mode at 0, on $(OWN_CASES)/scan_bad_chain.v" \
	    "and on an engine with one clear pin tied high, as it must"

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------

# own_timing_session LEVEL,DIR,SESSION,SDC,NETLISTS,SPEF,ENGINE_SPEF,DEF
own_timing_session = FLAT_LEVEL=$(strip $(1)) FLAT_OUT=$(strip $(2)) FLAT_MODE=$(call own_mode,$(3)) \
	FLAT_CORNER=$(call own_corner,$(3)) FLAT_LIBS="$(own_libs_$(call own_corner,$(3)))" \
	FLAT_SDC=$(strip $(4)) FLAT_NETLISTS="$(strip $(5))" FLAT_SPEF=$(strip $(6)) \
	FLAT_ENGINE_SPEF=$(strip $(7)) FLAT_DEF=$(strip $(8)) \
	$(call run_layout_script,scripts/signoff/flat_timing.tcl,$(2)/$(subst :,_,$(3)).log) \
	    > $(2)/$(subst :,_,$(3)).out 2>&1 || grep -h "^FAIL" $(2)/$(subst :,_,$(3)).out | sed 's/^/  /' || true;

own_timing_summary = FLAT_SUMMARY=1 FLAT_LEVEL=$(strip $(1)) FLAT_OUT=$(strip $(2)) FLAT_SESSIONS="$(strip $(3))" \
	tclsh scripts/signoff/flat_timing.tcl

own-timing-engine:
	@rm -rf $(OWN_DIR)/timing-engine; mkdir -p $(OWN_DIR)/timing-engine
	@$(foreach session,$(OWN_SESSIONS),$(call own_timing_session,me_engine,$(OWN_DIR)/timing-engine,$(session),\
	    $(call sdc,me_engine,$(call own_mode,$(session))),$(OWN_ENGINE_NETLIST),\
	    $(OWN_ENGINE_SIGNOFF)/$(own_spef_$(call own_corner,$(session))),,))
	@$(call own_timing_summary,me_engine,$(OWN_DIR)/timing-engine,$(OWN_SESSIONS))

own-timing-flat:
	@rm -rf $(OWN_DIR)/timing-flat; mkdir -p $(OWN_DIR)/timing-flat
	@$(foreach session,$(OWN_SESSIONS),$(call own_timing_session,me_top,$(OWN_DIR)/timing-flat,$(session),\
	    $(call sdc,me_top,$(call own_mode,$(session))),$(OWN_ENGINE_NETLIST) $(OWN_TOP_NETLIST),\
	    $(OWN_TOP_SIGNOFF)/$(own_spef_$(call own_corner,$(session))),\
	    $(OWN_ENGINE_SIGNOFF)/$(own_spef_$(call own_corner,$(session))),$(OWN_TOP_DEF)))
	@$(call own_timing_summary,me_top,$(OWN_DIR)/timing-flat,$(OWN_SESSIONS))

# Constraints with 3 ns of setup uncertainty leave the engine negative
# slack. The case reads the flow's own netlist and extraction, which
# always belong to one layout. Copies of that extraction in which one
# net's name is not the netlist's, or one net is left out, must fail
# their reading.
OWN_RENAMED := $(OWN_DIR)/cases/timing-renamed
OWN_DROPPED := $(OWN_DIR)/cases/timing-dropped

own-timing-bad-case:
	@rm -rf $(OWN_DIR)/cases/timing $(OWN_RENAMED) $(OWN_DROPPED)
	@mkdir -p $(OWN_DIR)/cases/timing $(OWN_RENAMED) $(OWN_DROPPED)
	@$(call own_timing_session,me_engine,$(OWN_DIR)/cases/timing,func:slow,$(OWN_CASES)/me_engine.late.sdc,\
	    $(OWN_ENGINE_RESULTS)/6_final.v,$(OWN_ENGINE_RESULTS)/6_final.spef,,)
	@$(call own_expect_failure,flat_timing,$(OWN_DIR)/cases/timing.log,^FAIL flat_timing: me_engine .*setup WNS -,\
	    $(call own_timing_summary,me_engine,$(OWN_DIR)/cases/timing,func:slow))
	@sed 's/^\(\*[0-9]*\) _00175_$$/\1 _00175_renamed/' $(OWN_ENGINE_RESULTS)/6_final.spef > $(OWN_RENAMED)/renamed.spef
	@$(call own_timing_session,me_engine,$(OWN_RENAMED),func:slow,$(call sdc,me_engine,func),\
	    $(OWN_ENGINE_RESULTS)/6_final.v,$(OWN_RENAMED)/renamed.spef,,)
	@grep -h "^FAIL flat_timing: $(OWN_RENAMED)/renamed.spef reads with" $(OWN_RENAMED)/func_slow.out
	@$(call own_expect_failure,flat_timing,$(OWN_DIR)/cases/timing_renamed.log,^FAIL flat_timing: me_engine .* 1 misses,\
	    $(call own_timing_summary,me_engine,$(OWN_RENAMED),func:slow))
	@awk '$$2 == "_00175_" && key == "" { key = $$1 } $$1 == "*D_NET" && $$2 == key { skip = 1 } !skip { print } \
	    skip && $$1 == "*END" { skip = 0 }' $(OWN_ENGINE_RESULTS)/6_final.spef > $(OWN_DROPPED)/dropped.spef
	@$(call own_timing_session,me_engine,$(OWN_DROPPED),func:slow,$(call sdc,me_engine,func),\
	    $(OWN_ENGINE_RESULTS)/6_final.v,$(OWN_DROPPED)/dropped.spef,,)
	@grep -h "^FAIL flat_timing: driver .* has no parasitics" $(OWN_DROPPED)/func_slow.out
	@$(call own_expect_failure,flat_timing,$(OWN_DIR)/cases/timing_dropped.log,^FAIL flat_timing: me_engine .* 1 misses,\
	    $(call own_timing_summary,me_engine,$(OWN_DROPPED),func:slow))
	@echo "the flat timing check fails on $(OWN_CASES)/me_engine.late.sdc and on parasitics with a net renamed"\
	    "or left out, as it must"

# ------------------------------------------------------------------
# Floorplan and layout targets
# ------------------------------------------------------------------

own-utilization:
	@$(call own_run,engine_utilization,$(OWN_DIR)/utilization.log,\
	    UTILIZATION_DB=$(OWN_ENGINE_FLOORPLAN) \
	    $(call run_layout_script,scripts/signoff/engine_utilization.tcl,$(OWN_DIR)/utilization.tool.log))

own-utilization-bad-case:
	@$(call own_expect_failure,engine_utilization,$(OWN_DIR)/cases/utilization.log,^FAIL engine_utilization: 78,\
	    UTILIZATION_DEF=$(OWN_CASES)/engine_dense.def UTILIZATION_LEFS="$(OWN_LEFS)" \
	    $(call run_layout_script,scripts/signoff/engine_utilization.tcl,$(OWN_DIR)/cases/utilization.tool.log))
	@echo "the utilization check fails on $(OWN_CASES)/engine_dense.def, as it must"

own-channels:
	@$(call own_run,engine_channels,$(OWN_DIR)/channels.log,\
	    $(PYTHON) scripts/signoff/engine_channels.py --def $(OWN_TOP_DEF) --lef $(OWN_ENGINE_LEF))

own-channels-bad-case:
	@$(call own_expect_failure,engine_channels,$(OWN_DIR)/cases/channels.log,^FAIL engine_channels: channels 59.68,\
	    $(PYTHON) scripts/signoff/engine_channels.py --def $(OWN_CASES)/engines_wide_channel.def \
	        --lef $(OWN_CASES)/engine_box.lef)
	@echo "the channel check fails on $(OWN_CASES)/engines_wide_channel.def, as it must"

own-topmetal2:
	@$(call own_run,topmetal2_spacing,$(OWN_DIR)/topmetal2.log,\
	    $(OWN_KLAYOUT_PYTHON) scripts/signoff/topmetal2_spacing.py --gds $(OWN_TOP_GDS) --layer-map $(OWN_LAYER_MAP))

own-topmetal2-bad-case:
	@$(call own_expect_failure,topmetal2_spacing,$(OWN_DIR)/cases/topmetal2.log,^FAIL topmetal2_spacing: .* 1 pairs closer,\
	    $(OWN_KLAYOUT_PYTHON) scripts/signoff/topmetal2_spacing.py --def $(OWN_CASES)/topmetal2_close.def \
	        --layer-map $(OWN_LAYER_MAP))
	@echo "the TopMetal2 spacing check fails on $(OWN_CASES)/topmetal2_close.def, as it must"

own-north-pins:
	@$(call own_run,north_pins,$(OWN_DIR)/north_pins.log,\
	    $(PYTHON) scripts/signoff/north_pins.py --def $(OWN_TOP_DEF) --list $(OWN_NORTH_PIN_LIST))

own-north-pins-bad-case:
	@$(call own_expect_failure,north_pins,$(OWN_DIR)/cases/north_pins.log,^FAIL north_pins: .*px_data.4. where px_data.3.,\
	    $(PYTHON) scripts/signoff/north_pins.py --def $(OWN_CASES)/north_pins_swapped.def)
	@echo "the north pin check fails on $(OWN_CASES)/north_pins_swapped.def, as it must"

# ------------------------------------------------------------------
# IR drop across the levels
# ------------------------------------------------------------------

own-ir-split:
	@$(call own_run,ir_split,$(OWN_DIR)/ir_split.log,\
	    $(PYTHON) scripts/signoff/ir_split.py --engine-report $(OWN_ENGINE_SIGNOFF)/report.json \
	        --top-report $(OWN_TOP_SIGNOFF)/report.json \
	        --engine-limits signoff/me_engine$(grade).limits.toml --top-limits signoff/me_top$(grade).limits.toml)

own-ir-split-bad-case:
	@$(call own_expect_failure,ir_split,$(OWN_DIR)/cases/ir_split.log,^FAIL ir_split: VDD 1.200 \+ 1.900,\
	    $(PYTHON) scripts/signoff/ir_split.py --engine-report $(OWN_CASES)/ir_engine_report.json \
	        --top-report $(OWN_CASES)/ir_top_report.json \
	        --engine-limits signoff/me_engine$(grade).limits.toml --top-limits signoff/me_top$(grade).limits.toml)
	@echo "the IR-drop split check fails on $(OWN_CASES)/ir_*_report.json, as it must"

# ------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------

# own_slew_session LEVEL,DIR,SESSION,SDC,NETLISTS,SPEF,ENGINE_SPEF
own_slew_session = SLEW_LEVEL=$(strip $(1)) SLEW_OUT=$(strip $(2)) SLEW_MODE=$(call own_mode,$(3)) \
	SLEW_CORNER=$(call own_corner,$(3)) SLEW_LIBS="$(own_libs_$(call own_corner,$(3)))" \
	SLEW_SDC=$(strip $(4)) SLEW_NETLISTS="$(strip $(5))" SLEW_SPEF=$(strip $(6)) SLEW_ENGINE_SPEF=$(strip $(7)) \
	$(call run_layout_script,scripts/signoff/clock_slew.tcl,$(2)/$(subst :,_,$(3)).log) \
	    > $(2)/$(subst :,_,$(3)).out 2>&1 || grep -h "^FAIL" $(2)/$(subst :,_,$(3)).out | sed 's/^/  /' || true;

own_slew_summary = SLEW_SUMMARY=1 SLEW_LEVEL=$(strip $(1)) SLEW_OUT=$(strip $(2)) SLEW_SESSIONS="$(strip $(3))" \
	tclsh scripts/signoff/clock_slew.tcl

own-clock-slew-engine:
	@rm -rf $(OWN_DIR)/slew-engine; mkdir -p $(OWN_DIR)/slew-engine
	@$(foreach session,$(OWN_SESSIONS),$(call own_slew_session,me_engine,$(OWN_DIR)/slew-engine,$(session),\
	    $(call sdc,me_engine,$(call own_mode,$(session))),$(OWN_ENGINE_NETLIST),\
	    $(OWN_ENGINE_SIGNOFF)/$(own_spef_$(call own_corner,$(session))),))
	@$(call own_slew_summary,me_engine,$(OWN_DIR)/slew-engine,$(OWN_SESSIONS))

own-clock-slew-top:
	@rm -rf $(OWN_DIR)/slew-top; mkdir -p $(OWN_DIR)/slew-top
	@$(foreach session,$(OWN_SESSIONS),$(call own_slew_session,me_top,$(OWN_DIR)/slew-top,$(session),\
	    $(call sdc,me_top,$(call own_mode,$(session))),$(OWN_ENGINE_NETLIST) $(OWN_TOP_NETLIST),\
	    $(OWN_TOP_SIGNOFF)/$(own_spef_$(call own_corner,$(session))),\
	    $(OWN_ENGINE_SIGNOFF)/$(own_spef_$(call own_corner,$(session)))))
	@$(call own_slew_summary,me_top,$(OWN_DIR)/slew-top,$(OWN_SESSIONS))

# A 50 ps clock-path limit, which the engine's tree does not meet, on the
# flow's own netlist and extraction
own-clock-slew-bad-case:
	@rm -rf $(OWN_DIR)/cases/slew; mkdir -p $(OWN_DIR)/cases/slew
	@$(foreach session,func:slow func:fast,$(call own_slew_session,me_engine,$(OWN_DIR)/cases/slew,$(session),\
	    $(OWN_CASES)/me_engine.clock_slew.sdc,$(OWN_ENGINE_RESULTS)/6_final.v,$(OWN_ENGINE_RESULTS)/6_final.spef,))
	@$(call own_expect_failure,clock_slew,$(OWN_DIR)/cases/slew.log,^FAIL clock_slew: me_engine: 2 of 2,\
	    $(call own_slew_summary,me_engine,$(OWN_DIR)/cases/slew,func:slow func:fast))
	@echo "the clock-pin slew check fails on $(OWN_CASES)/me_engine.clock_slew.sdc, as it must"

# ------------------------------------------------------------------
# clk arrival across both levels
# ------------------------------------------------------------------

# Limits of the specification's clock distribution, by corner: spread of
# the top's registers, spread of the four engines' mean arrivals, mean
# arrival over both levels (limited at the slow corner only), and each
# bank SRAM's advance over its data registers with its tolerance
OWN_ARRIVAL_LIMITS := slow {top_spread 0.25 engine_reference_spread 0.05 insertion 2.838 \
	advance_planned 0.80 advance_tolerance 0.1} \
	fast {top_spread 0.12 engine_reference_spread 0.05 insertion none \
	advance_planned 0.35 advance_tolerance 0.1}
OWN_ARRIVAL_CORNERS := slow fast

# own_arrival_session DIR,CORNER,EXTRA_SDC
own_arrival_session = ARRIVAL_OUT=$(strip $(1)) ARRIVAL_CORNER=$(strip $(2)) ARRIVAL_LIBS="$(own_libs_$(strip $(2)))" \
	ARRIVAL_SDC=$(call sdc,me_top,func) ARRIVAL_EXTRA_SDC=$(strip $(3)) \
	ARRIVAL_NETLISTS="$(OWN_ENGINE_NETLIST) $(OWN_TOP_NETLIST)" \
	ARRIVAL_SPEF=$(OWN_TOP_SIGNOFF)/$(own_spef_$(strip $(2))) \
	ARRIVAL_ENGINE_SPEF=$(OWN_ENGINE_SIGNOFF)/$(own_spef_$(strip $(2))) \
	$(call run_layout_script,scripts/signoff/clock_arrival.tcl,$(1)/func_$(strip $(2)).log) \
	    > $(1)/func_$(strip $(2)).out 2>&1 || grep -h "^FAIL" $(1)/func_$(strip $(2)).out | sed 's/^/  /' || true;

own_arrival_summary = ARRIVAL_SUMMARY=1 ARRIVAL_OUT=$(strip $(1)) ARRIVAL_CORNERS="$(OWN_ARRIVAL_CORNERS)" \
	ARRIVAL_LIMITS="$(OWN_ARRIVAL_LIMITS)" tclsh scripts/signoff/clock_arrival.tcl

own-clock-arrival:
	@rm -rf $(OWN_DIR)/arrival; mkdir -p $(OWN_DIR)/arrival
	@$(foreach corner,$(OWN_ARRIVAL_CORNERS),$(call own_arrival_session,$(OWN_DIR)/arrival,$(corner),))
	@$(call own_arrival_summary,$(OWN_DIR)/arrival)

# One clock gate of each engine's result queue 0.6 ns late, as a branch
# with a slow buffer would make it
own-clock-arrival-bad-case:
	@rm -rf $(OWN_DIR)/cases/arrival; mkdir -p $(OWN_DIR)/cases/arrival
	@$(foreach corner,$(OWN_ARRIVAL_CORNERS),$(call own_arrival_session,$(OWN_DIR)/cases/arrival,$(corner),\
	    $(OWN_CASES)/me_top.late_gate.sdc))
	@$(call own_expect_failure,clock_arrival,$(OWN_DIR)/cases/arrival.log,^FAIL clock_arrival: [0-9]+ figures over,\
	    $(call own_arrival_summary,$(OWN_DIR)/cases/arrival))
	@grep -E "top register spread" $(OWN_DIR)/cases/arrival.log | head -1
	@echo "the clock arrival check fails with $(OWN_CASES)/me_top.late_gate.sdc, as it must"

# ------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------

OWN_CHECKS := own-scan-engine own-scan-top own-timing-engine own-timing-flat own-utilization own-channels \
	own-topmetal2 own-ir-split own-north-pins own-clock-slew-engine own-clock-slew-top own-clock-arrival \
	own-liberty-timing
OWN_BAD_CASES := own-scan-bad-case own-timing-bad-case own-utilization-bad-case own-channels-bad-case \
	own-topmetal2-bad-case own-ir-split-bad-case own-north-pins-bad-case own-clock-slew-bad-case \
	own-clock-arrival-bad-case own-liberty-timing-bad-case

own-signoff:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "$$check"; \
	    $(MAKE) --no-print-directory $$check | sed 's/^/  /' || failed=$$((failed + 1)); \
	done; \
	echo "own-signoff: $$(( $(words $(OWN_CHECKS)) - failed )) of $(words $(OWN_CHECKS)) checks passed or skipped with a reason"; \
	test $$failed -eq 0

own-bad-cases:
	@failed=0; \
	for case in $(OWN_BAD_CASES); do \
	    echo "$$case"; \
	    $(MAKE) --no-print-directory $$case | sed 's/^/  /' || failed=$$((failed + 1)); \
	done; \
	echo "own-bad-cases: $$(( $(words $(OWN_BAD_CASES)) - failed )) of $(words $(OWN_BAD_CASES)) checks failed on their bad input"; \
	test $$failed -eq 0

# Bad inputs, regenerated from their generator
own-cases:
	$(PYTHON) $(OWN_CASES)/make_signoff_cases.py

# The top's Liberty views against flat timing
include scripts/signoff/liberty.mk
