# ------------------------------------------------------------------
# config.mk
# Top level settings by flow stage
# ------------------------------------------------------------------

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(LEVEL_DIR)/../..)
COMMON    := $(REPO_DIR)/flow/common

export DESIGN_NAME     = me_top
export DESIGN_NICKNAME = me_top
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------
# Libraries and constraints
# ------------------------------------------------------------------

# The engine's views come from its own routed run, one Liberty file
# per corner (flow/common/abstract.tcl). The banks are timed by the
# kit's own Liberty, as in the engine: the platform's copy states the
# read data's capacitance limit in the wrong unit, so repair gave up
# on all 512 read data nets of the banks.
export ENGINE_VIEWS ?= $(REPO_DIR)/build/place/me_engine/views
# The layout is timed against a copy of the slow view whose input setup
# and clock-to-output times are those that the engine's port budgets
# allow (budget_view.tcl), so that the top meets the budgets. Sign-off
# and the hand-off views use the engine's own view.
export ENGINE_BUDGET_VIEW ?= $(REPO_DIR)/build/place/me_top/budget_view/me_engine_slow.lib
export BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
export BANK_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(BANK).lef $(ENGINE_VIEWS)/me_engine.lef
export ADDITIONAL_SLOW_LIBS = $(BANK_LIB_DIR)/$(BANK)_slow_1p08V_125C.lib \
                              $(ENGINE_BUDGET_VIEW)
export ADDITIONAL_FAST_LIBS = $(BANK_LIB_DIR)/$(BANK)_fast_1p32V_m55C.lib \
                              $(ENGINE_VIEWS)/me_engine_fast.lib
export ADDITIONAL_GDS       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(BANK).gds \
                              $(ENGINE_VIEWS)/me_engine.gds
export CORNERS              = slow fast

export SDC_FILE       ?= $(REPO_DIR)/constraints/me_top.func.sdc
export LEVEL_SDC_FILE ?= $(SDC_FILE)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# 30 um margins around four 820.32 um engine columns at an 860 um
# pitch. The height stacks the 805.14 um engine, the 40 um escape
# channel, two 191.34 um bank rows around the 439.86 um crossbar
# channel, and a 150.5 um north strip. Every bank's data reaches all
# four return stations, so 512 bank bits cross each column boundary
# beside the requests, loader and stream buses, and the strap via
# stacks take a share of each strap gcell's tracks: 300 um of channel
# overflowed at global route.
export DIE_AREA  = 0 0 3460.32 1880.80
export CORE_AREA = 30.24 30.24 3430.08 1850.56

export MAKE_TRACKS        = $(COMMON)/tracks.tcl
export FASTROUTE_TCL      = $(LEVEL_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1

export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 5 5
export TAPCELL_TCL         = $(LEVEL_DIR)/rows.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(COMMON)/grid_check.tcl

export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY                = 0.50
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/regions.tcl
export GPL_TIMING_DRIVEN            = 0
export POST_GLOBAL_PLACE_TCL        = $(LEVEL_DIR)/place.tcl
export POST_RESIZE_TCL              = $(LEVEL_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL        = $(LEVEL_DIR)/place_repair.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder's leaf buffers take the smallest of these sizes that
# keeps the slew at their loads within 0.10 ns at the slow corner, in
# every group that reaches the balance's target with the given time to
# spare (clock_sizing.tcl). sg13g2_buf_4 leaves spread the registers
# over 0.29 to 0.31 ns at sign-off (runs t90 and t92).
export CLOCK_SIZING_HEADROOM   = 0.0
export CLOCK_TREE_SIZES        = sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TREE_SLEW         = 0.10
export CLOCK_TREE_SIZED_LEVELS = 0
# A clock gate of at least this many registers gets a driver of its own
export CLOCK_GATE_DRIVER_SINKS = 1024
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock_plan.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/cts.tcl
# Planned lead of each bank SRAM's clock over its data registers at the
# slow corner, in ns (specification, section 10.1)
export BANK_CLOCK_ADVANCE     = 0.80
export HOLD_SLACK_MARGIN      = 0.1

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# make grt-top stops on overflow, on Metal3 or Metal5 over 80% at a
# column boundary, and on setup below 5% of the period.
export PRE_GLOBAL_ROUTE_TCL  = $(LEVEL_DIR)/engine_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grid_check.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export GRT_SLACK_FLOOR       = -0.42

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL        = $(LEVEL_DIR)/antenna.tcl
export FILL_CELLS                   = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------
# ECO and fill
# ------------------------------------------------------------------

# The engine's ECO serves the top, on wires scaled to sign-off's slow
# corner (1.12 times the extracted capacitance). Metal fill follows the
# platform's rules on every layer, and the engines' and banks'
# obstructions keep it out of the macros.
export PRE_DENSITY_FILL_TCL  = $(LEVEL_DIR)/eco.tcl
export POST_DENSITY_FILL_TCL = $(LEVEL_DIR)/fill_check.tcl
export ECO_SCRIPT            = $(REPO_DIR)/flow/me_engine/eco.tcl
# Rounds of the clock trim on the routed database before the ECO
export CLOCK_TRIM_ROUNDS     = 8
export ECO_WIRE_FACTOR       = 1.12
export ECO_SETUP_MARGIN      = 0.3
# The ECO times hold on nominal extraction, which read +0.051 ns where
# flat timing at sign-off's fast corner (0.88 of the capacitance) read
# -0.024 ns on px_valid into the loader in run t42, so hold gets 0.1 ns.
export ECO_HOLD_MARGIN       = 0.1
export ECO_ROUNDS            = 5
export ECO_ANTENNA_ROUNDS    = 5
export ECO_FILL_CELLS        = $(FILL_CELLS)
export USE_FILL              = 1
