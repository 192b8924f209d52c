# Scan chains by location, once global placement has placed the flops

source $::env(COMMON_FLOW_DIR)/scan.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl

# The lane has one clock, so its four chains share it.
scan_stitch_by_location clk \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

check_constrained

# Spare cells, after the chains so that they stay out of them
if {$::env(SPARES)} {
  source $::env(COMMON_FLOW_DIR)/spares.tcl
  spare_insert $::env(SPARE_PLAN) clk
}
