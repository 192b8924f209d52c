# Scan flops in place of the top's own flops, before the power grid exists

source $::env(COMMON_FLOW_DIR)/scan.tcl

scan_replace_flops scan_en
scan_hold_inputs
