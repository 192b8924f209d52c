# SRAM legality before the macro placer
# The SRAMs are placed and fixed at the floorplan. The macro placer still
# runs on fixed macros and fails to fit the cells around them (MPL-0065), so
# it is replaced by a note for this session.

source $::env(COMMON_FLOW_DIR)/checks.tcl

# The upper pair at R0 and the lower pair at MX face the band with their pins.
proc lane_sram_orientation {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "R0" : "MX"}]
}

check_macro_placement lane_sram_orientation

proc ::rtl_macro_placer {args} {
  utl::info FLW 960 "SRAMs fixed at the floorplan, macro placer not run"
}
