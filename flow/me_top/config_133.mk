# ------------------------------------------------------------------
# config_133.mk
# Top level settings of the 133 MHz grade
# ------------------------------------------------------------------

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------
# Libraries and constraints
# ------------------------------------------------------------------

export SDC_FILE = $(abspath $(GRADE_DIR)/../../constraints/me_top_133.func.sdc)

include $(GRADE_DIR)/config.mk

# Signal wire estimates from the extraction (wire_rc.tcl), which the
# flow's load and the placement repair read
export LAYER_PARASITICS_FILE = $(GRADE_DIR)/wire_rc.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Repeaters of the request and return buses (long_haul.tcl): a 500 um
# stretch of the extracted wire loads a repeater with about 0.13 pF, and
# the trunk rows keep 60 um from the channel's edges (specification,
# section 13.2). Every stretch takes sg13g2_buf_2: at 0.13 pF it is about
# 0.11 ns slower than sg13g2_buf_4 at the slow corner, and the request and
# return stages that cross the channel kept 2.854 and 2.515 ns of slack
# with sg13g2_buf_4 (run t116), while sg13g2_buf_4 took 5.4 um2 more each
export LONG_HAUL_PLAN       = 1
export LONG_HAUL_SPACING    = 500
export LONG_HAUL_EDGE       = 60
export LONG_HAUL_TRUNK_CELL = sg13g2_buf_2
export LONG_HAUL_END_CELL   = sg13g2_buf_2

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree builder balances its trees with chains of sg13g2_buf_1 and
# sg13g2_buf_2, and one such chain in the north strip came out 0.28 ns
# over its estimate on the routed wires (run t113)
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The groups within 0.1 ns of the balance's target keep the builder's
# leaves, which keeps the insertion delay within its limit (2.843 ns with
# every group's leaves sized, run t114)
export CLOCK_SIZING_HEADROOM = 0.10

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Detailed routing starts from setup no worse than 5% of the period
export GRT_SLACK_FLOOR = -0.375
