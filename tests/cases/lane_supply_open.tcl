# Takes one SRAM's array supply pin off its net ahead of the supply checks

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDDARRAY!] disconnect
    break
  }
}
source $::env(LANE_FLOW_DIR)/pdn_check.tcl
