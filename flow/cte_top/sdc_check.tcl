# Every name in the top's SDC files matches the synthesized netlist

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

foreach sdc [list $::env(TOP_SDC) \
               $::env(PROJECT_ROOT)/constraints/cte_top_func.sdc \
               $::env(PROJECT_ROOT)/constraints/cte_top_shift.sdc] {
  check_sdc_matches $sdc
}
