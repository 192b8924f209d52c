# Port budgets follow the built tree, so the constraints are read again before repair

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# The tree builder clones clock gates next to their flops, which leaves long
# enable nets unbuffered, so the electrical repair comes before the timing repair.
repair_design_helper
repair_timing_helper

detailed_placement
utl::info FLW 974 "placement violations [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
