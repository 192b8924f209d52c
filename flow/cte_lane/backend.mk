# ORFS settings for the cte_lane back end: clock tree, routing, finishing
# Each stage's settings sit in the file that its make rule depends on:
# synthesis to placement in config.mk, the clock tree here, routing and
# finishing in route.mk.

LANE_BACKEND_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LANE_BACKEND_DIR)config.mk
include $(LANE_BACKEND_DIR)route.mk

# Typical views for reports and the typical timing view
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Clock tree
# The hooks build the trunk and the SRAM branch by hand and give the tree
# builder only the four flop branches (CTS_ARGS is set in the first hook).
# IHP's fanout limit of 8 holds on clock nets too.
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/cts_pre.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/cts_post.tcl
export LANE_SRAM_ADVANCE = 1.05
export HOLD_SLACK_MARGIN = 0.08
