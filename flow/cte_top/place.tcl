# Setup repair on the legal placement
# Hold waits for the clock tree.

estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
utl::info FLW 973 "placement violations [check_placement -verbose]"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
