# Standard-cell and SRAM power of the flat top for each activity file, typical corner
source [file join [file dirname [info script]] idle_power_session.tcl]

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
