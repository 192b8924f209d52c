# Placed top timing at one corner, functional mode, ideal clocks

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(TOP_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/cte_top_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set lanes [get_cells -filter "ref_name == cte_lane" *]
estimate_parasitics -placement

utl::teeFileBegin $::env(TOP_REPORT)
puts "Placed cte_top, func mode, $corner corner, parasitics from placement"
puts "Ideal clocks: the timer takes the lanes' tree latency off their arcs, so their flops line up with the top's"
puts "Lanes timed by the abstract's Liberty"

# summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Worst setup slack by interface: ports, lane pins and the top's own registers
proc worst_slack_to {pins} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -to $pins -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set groups [list \
  "rfft_ready (west out)" [get_ports rfft_ready] \
  "col_* (east out)" [get_ports {col_valid col_data[*]}] \
  "det_* (north out)" [get_ports {det_*}] \
  "apb_* (north out)" [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}] \
  "lane in_*" [get_pins -of_objects $lanes -filter "name =~ in_*"] \
  "lane out_ready, bin_*" [get_pins -of_objects $lanes -filter "name =~ out_ready || name =~ bin_*"] \
  "lane ctl_*, rst_n" [get_pins -of_objects $lanes -filter "name =~ ctl_* || name == rst_n"] \
  "top registers" [all_registers -data_pins]]
puts "\nWorst setup slack by endpoint group (ns)"
foreach {name pins} $groups {
  set slack [worst_slack_to $pins]
  puts [format "%-24s %s" $name [expr {$slack eq "" ? "no path" : [format %.3f $slack]}]]
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
utl::teeFileEnd
