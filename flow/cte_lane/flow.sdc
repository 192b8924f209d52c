# cte_lane constraints for the flow: the functional set with scan_en free

source $::env(LANE_CONSTRAINTS_DIR)/cte_lane_func.sdc

# Shift paths need hold repair in the flow, so scan_en is released here.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
