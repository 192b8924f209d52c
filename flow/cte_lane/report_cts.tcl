# Lane clock tree and timing at one corner: branch latencies, SRAM advance,
# skew at the port registers, clock-pin slew, slack and SRAM input hold

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(LANE_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(LANE_ODB)
set ::clock_tree_built 1
read_sdc $::env(LANE_CONSTRAINTS_DIR)/cte_lane_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $::env(LANE_FLOW_DIR)/clock_tree.tcl

utl::teeFileBegin $::env(LANE_REPORT)
puts "cte_lane clock tree, func mode, $corner corner, parasitics from placement"

# latency by branch
puts "\nClock arrival, midway between early and late (ns)"
puts [format "%-40s %6s %8s %8s" branch sinks earliest latest]
set flop_range {}
dict for {entry sinks} [lane_branches] {
  lassign [lane_arrival_range $sinks $corner] earliest latest
  puts [format "%-40s %6d %8.3f %8.3f" $entry [llength $sinks] $earliest $latest]
  lappend flop_range $earliest $latest
}
set sram_pins [lane_sram_clock_pins]
lassign [lane_arrival_range $sram_pins $corner] sram_earliest sram_latest
puts [format "%-40s %6d %8.3f %8.3f" "SRAM clock pins" [llength $sram_pins] $sram_earliest $sram_latest]
set flop_earliest [tcl::mathfunc::min {*}$flop_range]
set flop_latest [tcl::mathfunc::max {*}$flop_range]
set mean [mean_clock_arrival $::lane_clock_port]
puts [format "flops %.3f to %.3f ns, mean %.3f ns" $flop_earliest $flop_latest $mean]
puts [format "SRAM advance: earliest flop less latest SRAM clock pin %.3f ns" \
        [expr {$flop_earliest - $sram_latest}]]

# registers on port paths against the mean arrival
set port_registers {}
foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach path_end [find_timing_paths -path_delay max -to [all_outputs] \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set start [lindex [[$path_end path] pins] end]
  if {![$start is_top_level_port]} {
    dict set port_registers [get_full_name [$start instance]] 1
  }
}
set deviation 0.0
set worst_register ""
foreach name [dict keys $port_registers] {
  if {[get_property [get_cells $name] ref_name] eq $::lane_clock_gate_cell} {
    continue
  }
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set time [lane_clock_arrival $clock_pin $corner]
  if {$time ne "" && abs($time - $mean) > $deviation} {
    set deviation [expr {abs($time - $mean)}]
    set worst_register $name
  }
}
puts [format "\n%d port registers, furthest from the mean %.3f ns (%s)" \
        [dict size $port_registers] $deviation $worst_register]
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# slew at every clock pin
set worst_slew 0.0
set worst_pin ""
foreach pin [concat [lane_flop_clock_pins] $sram_pins \
               [get_pins -of_objects [lane_clock_gates] -filter "lib_pin_name == CLK"]] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "\nClock-pin slew: worst %.0f ps at %s" [expr {$worst_slew * 1000}] $worst_pin]

puts "\nSlack"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

lane_report_sram_hold [file rootname $::env(LANE_REPORT)]_sram_hold.rpt "after repair" [list $corner]
utl::teeFileEnd
