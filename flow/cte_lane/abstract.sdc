# cte_lane constraints for the timing views: functional, without port drivers

set ::lane_abstract 1
source $::env(LANE_CONSTRAINTS_DIR)/cte_lane_func.sdc
