# Lane flow constraints naming a port that the lane does not have

source $::env(LANE_CONSTRAINTS_DIR)/cte_lane_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 4.0 [get_ports bin_ready]
