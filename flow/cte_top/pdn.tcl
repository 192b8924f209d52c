# Top grid on TopMetal1 and TopMetal2, joined to the lanes' TopMetal1 supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lane halos
# The grid keeps out of each lane's halo, and trimmed the strips' straps short of
# the rail next to it, which then fed a whole row from the die's ends (188 mV of
# drop in the flow's own analysis). The halos are taken off while the grid is
# built and put back afterwards (pdn_post.tcl); the placement blockages stay.
set ::top_lane_halos {}
foreach inst [[ord::get_db_block] getInsts] {
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    lappend ::top_lane_halos $inst [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    odb::dbBox_destroy $halo
  }
}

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
