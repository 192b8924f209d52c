# Top grid on TopMetal1 and TopMetal2, joined to the lanes' TopMetal1 supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip grid
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Lanes
# The lane brings its own grid up to TopMetal1, so the top only drops vias onto it.
define_pdn_grid -macro -name lane -cells cte_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
