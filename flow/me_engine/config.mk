# ------------------------------------------------------------------
# config.mk
# Engine partition settings by flow stage
# ------------------------------------------------------------------

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(LEVEL_DIR)/../..)
COMMON    := $(REPO_DIR)/flow/common

export DESIGN_NAME     = me_engine
export DESIGN_NICKNAME = me_engine
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------
# Libraries and constraints
# ------------------------------------------------------------------

# The memory's timing comes from the kit's own Liberty. The platform's
# copy gives the read data a capacitance limit of "6.4e-14" in a library
# whose unit is the pF, which the flow's timer takes for next to nothing,
# so repair gave up on every read data net. The kit's files state the
# 0.064 pF that sign-off also holds.
export MEMORY = RM_IHPSG13_1P_256x64_c2_bm_bist
export MEMORY_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(MEMORY).lef
export ADDITIONAL_SLOW_LIBS = $(MEMORY_LIB_DIR)/$(MEMORY)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(MEMORY_LIB_DIR)/$(MEMORY)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(MEMORY_LIB_DIR)/$(MEMORY)_typ_1p20V_25C.lib
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(MEMORY).gds
export CORNERS              = slow fast

export SDC_FILE       ?= $(REPO_DIR)/constraints/me_engine.func.sdc
export LEVEL_SDC_FILE ?= $(SDC_FILE)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# 820 um wide, so that a 784.48 um bank sits over each engine column
# at an 860 um pitch. The flow swaps every flop for its scan flop at
# the floorplan, which brings the cells to 244,340 um2 beside 93,181 um2
# of memory; at 52% of the core that is 211 rows of 814.56 um (52.0%).
export DIE_AREA  = 0 0 820.32 805.14
export CORE_AREA = 2.88 3.78 817.44 801.36

export MAKE_TRACKS        = $(COMMON)/tracks.tcl
export FASTROUTE_TCL      = $(COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(COMMON)/rows.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(COMMON)/grid_check.tcl

export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Timing-driven placement and the scan flops don't mix on this kit.
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The kit's fanout limit of 8 also binds the tree's leaves. The skew
# bound and the tree's other options come with the layout tool's
# settings (tools/tools.mk), because they replace these.
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Detailed routing starts only from zero overflow and a worst setup
# slack above this floor, in ns, at the slow corner.
export GRT_SLACK_FLOOR              = -0.15
export PRE_GLOBAL_ROUTE_TCL         = $(LEVEL_DIR)/input_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS                   = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------
# ECO and fill
# ------------------------------------------------------------------

# The ECO runs on the routed database ahead of metal fill, so that
# fill sees the final wires. The fill stage drops the route stage's
# variables, so the ECO has its own. TopMetal2 gets no fill, because
# the top's supply straps cross the engine on it.
export PRE_DENSITY_FILL_TCL = $(LEVEL_DIR)/fill.tcl
export FILL_FREE_LAYERS     = TopMetal2
export ECO_SETUP_MARGIN     = 0.05
export ECO_HOLD_MARGIN      = 0.05
export ECO_ROUNDS           = 3
export ECO_ANTENNA_ROUNDS   = 5
export ECO_FILL_CELLS       = $(FILL_CELLS)
export USE_FILL             = 1

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

export ABSTRACT_SOURCE ?= 6_final
