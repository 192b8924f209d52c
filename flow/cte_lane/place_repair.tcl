# Setup repair on the legal placement
# Hold waits for the clock tree, where the SRAM clocks run early by design, so
# only setup is repaired here, with that early clock estimated on ideal clocks.

source $::env(COMMON_FLOW_DIR)/estimates.tcl

estimate_early_sram_clock clk 1.0
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
