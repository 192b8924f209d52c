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

# One report a window, the activity read afresh each time
foreach {name saif} $::env(POWER_ACTIVITY) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation > $::env(POWER_OUT)/$name.annotation.txt
  report_power -digits 6 -format json > $::env(POWER_OUT)/$name.power.json
}
