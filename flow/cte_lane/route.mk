# ORFS settings for the cte_lane routing and finishing, read through backend.mk

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/grt_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
# Plain fill cells only, since IHP's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
