# Flat top for power: cells, netlists, clocks and whatever parasitics are given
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
