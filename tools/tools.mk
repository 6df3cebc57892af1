# ------------------------------------------------------------------
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Versions, which key the stages' stamps
# ------------------------------------------------------------------

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null)
SIM_VERSION    := $(shell poppy --version 2>/dev/null)

TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# Fails when one of the commands is missing
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# run_synthesis LEVEL,OUT_DIR,SDC,SOURCES,BLACKBOXES,RESETS
run_synthesis = SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_BLACKBOXES="$(strip $(5))" \
	SYNTH_RESETS="$(strip $(6))" \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(4)

SYNTH_SCRIPTS := tools/synth.tcl

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The flow's make takes laypnr in place of OpenROAD.
LAYOUT_EXE     := $(shell command -v laypnr 2>/dev/null)
FLOW_TOOL_VARS  = OPENROAD_EXE=$(LAYOUT_EXE)

# The engine's own tree. laypnr's tree builder spends skew on timing
# unless -max_skew bounds it, and CTS_ARGS replaces the flow's cluster
# size, so the kit's fanout limit of 8 is given again.
FLOW_TOOL_VARS_me_engine_route = \
	CTS_ARGS='-sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -max_skew 0.2'

# The top's trunk and region drivers are the flow's own (PRE_CTS_TCL),
# which runs the tree builder below them with CLOCK_TREE_ARGS, so the
# stock step keeps that tree. The builder takes no inverters, since the
# stock step clones a tree's inverters beside their loads before its own
# tree step, which left nets of 48 loads (run t52).
FLOW_TOOL_VARS_me_top_tree = CTS_ARGS='-keep_tree' \
	CLOCK_TREE_ARGS='-sink_clustering_size 8 -max_skew 0.1 -no_inverters'

# The router's line for the overflow that an incremental route leaves
# after a repair, with its tracks as the first group; the gate on the
# global route reads it from the last such route.
ROUTER_OVERFLOW_LEFT := GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks

# run_layout_script SCRIPT,LOG: a plain OpenROAD script on laypnr.
# Its databases are readable by laypnr alone, so layouts leave as DEF.
run_layout_script = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# run_equivalence LEVEL,NETLIST,WORK_DIR,STAGES,CLOCKS,BLACKBOXES,SOURCES
run_equivalence = EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	python3 tools/eqcheck --top $(1) --netlist $(2) --work $(3) --stages $(4) \
	$(foreach clock,$(5),--clock $(clock)) \
	$(foreach box,$(6),--blackbox $(box)) \
	$(7)

EQUIV_SCRIPTS := tools/eqcheck

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# run_simulation FILE_LIST,TOP,LOG[,PASS_LINE]: compile and run a
# testbench in four states. The exit status is non-zero on a failed
# compile, an error or failed assertion, a FAIL line, a run that ends
# without $finish or runs past SIM_WALL_S seconds, and a log without a
# line matching PASS_LINE (an extended regular expression).
SIMULATE       := tools/simulate.sh
SIM_THREADS   ?= 1
SIM_WALL_S    ?= 3600
run_simulation = SIM_THREADS=$(SIM_THREADS) SIM_WALL_S=$(SIM_WALL_S) SIM_PASS_LINE='$(strip $(4))' \
	$(SIMULATE) $(1) $(2) $(3)

# run_xcheck MODE,WORK_DIR,SOURCES: the four-state reset check of the top,
# on the RTL (SOURCES: another RTL folder, if any) or on the netlists
# (SOURCES: the top's and the engine's)
run_xcheck     = XCHECK_THREADS=$(SIM_THREADS) tools/xcheck.sh $(1) $(2) $(3)
XCHECK_SCRIPTS := tools/xcheck.sh $(SIMULATE)

# ------------------------------------------------------------------
# ECO logic
# ------------------------------------------------------------------

# run_eco_logic TOP,OUT_DIR,SOURCES,PERIOD,GOAL: an ECO's added logic,
# built for GOAL (area or speed) against PERIOD ns from input to output
run_eco_logic = SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE_CELLS)" ECO_LOGIC_PERIOD=$(4) ECO_LOGIC_GOAL=$(5) \
	gatesyn tools/eco_logic.tcl $(1) $(2) $(3)

ECO_LOGIC_SCRIPTS := tools/eco_logic.tcl
