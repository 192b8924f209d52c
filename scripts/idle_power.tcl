# Standard-cell and SRAM power of the flat top for each activity file, typical corner
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design cte_top

create_clock -name clk -period 10 [get_ports clk]
create_clock -name pclk -period 20 [get_ports pclk]

# Parasitics of the top's own nets, and of each lane instance from the lane's file
set lanes [get_cells -filter "ref_name == cte_lane" *]
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_LANE_SPEF) ne ""} {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(POWER_LANE_SPEF)
  }
}

# Driver pins by scope, against which the unannotated ones are counted
set stream [open $::env(POWER_OUT)/drivers.txt w]
foreach lane $lanes {
  set name [get_full_name $lane]
  puts $stream "$name [llength [get_pins -of_objects [get_cells $name/*] -filter "direction == output"]]"
}
set own [get_cells -filter "ref_name != cte_lane" *]
puts $stream "top [expr {[llength [get_pins -of_objects $own -filter "direction == output"]] + [llength [all_inputs]]}]"
close $stream
report_parasitic_annotation -report_unannotated > $::env(POWER_OUT)/parasitics.txt

# One report a window, the activity read afresh each time
foreach {name saif} $::env(POWER_ACTIVITY) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation > $::env(POWER_OUT)/$name.annotation.txt
  report_power -digits 6 -format json > $::env(POWER_OUT)/$name.power.json
}
