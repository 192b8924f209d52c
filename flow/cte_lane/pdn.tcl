# Lane power grid on Metal5 and TopMetal1, supply pins on TopMetal1

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on Metal1 rise by via stacks to upright TopMetal1 straps, which are
# also the lane's supply pins, so the top joins them from TopMetal2. Metal5
# carries signals over the band and corridor, so it has straps only over the
# SRAMs. With Metal5 straps here as well, pdngen could not join the rails to
# TopMetal1 (PDN-0179).
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 50.16 -offset 12.54 -spacing 21.08
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# The kit's SRAM has its supplies (VDD!, VDDARRAY!, VSS!) as upright Metal4
# bars over its whole height. Metal5 straps cross them and join TopMetal1.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
