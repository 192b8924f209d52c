# Scan chains by location, once global placement has placed the flops and the
# units are back in their strips
# The lanes' chains run straight from their ports to the lanes, so only the
# top's own flops are stitched here, four chains on clk and one on pclk.

source $::env(COMMON_FLOW_DIR)/scan.tcl

scan_stitch_by_location clk \
  {scan_in[16] scan_in[17] scan_in[18] scan_in[19]} \
  {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
scan_stitch_by_location pclk {scan_in[20]} {scan_out[20]}

# Every endpoint timed and every register clocked
# rst_n and presetn have no input delay on purpose: as asynchronous inputs
# they are bounded by set_max_delay, so that one check is left out here.
utl::redirectStringBegin
set clean [check_setup -verbose -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks]
set text [utl::redirectStringEnd]
if {!$clean} {
  puts $text
  utl::error FLW 975 "check_setup is not clean: [lindex [split [string trim $text] \n] 0]"
}
utl::info FLW 976 "check_setup is clean"

# Spare cells, after the chains so that they stay out of them
if {$::env(SPARES)} {
  source $::env(COMMON_FLOW_DIR)/spares.tcl
  spare_insert $::env(SPARE_PLAN) clk
}
