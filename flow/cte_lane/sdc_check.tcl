# Every name in the lane's SDC files matches the synthesized netlist

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

foreach sdc [list $::env(SDC_FILE) \
               $::env(LANE_CONSTRAINTS_DIR)/cte_lane_func.sdc \
               $::env(LANE_CONSTRAINTS_DIR)/cte_lane_shift.sdc] {
  check_sdc_matches $sdc
}
