# Supply checks after the grid
# The cells are not placed yet, so the grid check judges only the SRAMs and
# the straps; every cell supply pin is checked by its net.

source $::env(COMMON_FLOW_DIR)/checks.tcl

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
