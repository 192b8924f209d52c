# ORFS settings for the top's clock tree, routing and finishing, read through
# config.mk; synthesis does not depend on this file

# Clock tree
# Own structure ahead of the tree builder (cts_pre.tcl), which then builds
# only the strips' branches and sets CTS_ARGS; the kit's fanout limit of 8
# binds each leaf cluster. The top's flops are balanced to the lanes' flops
# after the tree (cts.tcl), at the lanes' mean register arrival, which the
# lane's slow abstract session writes beside its view.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export TOP_TRUNK_STEP = 600
export TOP_LANE_TOLERANCE_NS = 0.1
export TOP_TRIM_NS = 0.25
export TOP_GATE_SPLIT_MIN = 16
export TOP_LANE_MEAN = $(TOP_LANE_VIEWS)/cte_lane_slow_mean.txt
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export TOP_ANTENNA_CELL = sg13g2_antennanp
# The lanes' inputs carry their gate area from the abstract copy (lane_lef.tcl)
# and their own wiring's share of the limit (grt_pre.tcl), and five rounds of
# antenna repair after global route left ten of them over the limit.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 15
# The router leaves same-net Metal2 notches that the kit's M2.b counts.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/notch_patch.tcl
# Plain fill cells only, since IHP's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The lane's layout, with its SRAMs, merged into the top's
export ADDITIONAL_GDS = $(TOP_LANE_GDS)

include $(TOP_FLOW_DIR)/eco.mk
