# SRAMs in the core's corners, halos, starting utilization and checks

source $::env(COMMON_FLOW_DIR)/checks.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
lassign $::lane_core core_x0 core_y0 core_x1 core_y1

# SRAM corners
# Every signal pin is on the SRAM's bottom edge. The upper pair stands at R0
# and the lower pair at MX, so all four pin edges face the band. Banks go
# north-west, north-east, south-west, south-east in name order.
set corners [list \
  [list $core_x0 [expr {$core_y1 - $::lane_sram_height}] R0] \
  [list [expr {$core_x1 - $::lane_sram_width}] [expr {$core_y1 - $::lane_sram_height}] R0] \
  [list $core_x0 $core_y0 MX] \
  [list [expr {$core_x1 - $::lane_sram_width}] $core_y0 MX]]
set srams {}
foreach name [lsort -dictionary [lmap sram $::lane_srams {$sram getName}]] {
  lappend srams [$block findInst $name]
}
foreach sram $srams corner $corners {
  lassign $corner x y orient
  $sram setOrient $orient
  $sram setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $sram setPlacementStatus FIRM
  utl::info FLW 940 "[$sram getName] at $x $y $orient"
}

# Halos: no cell within 10 um of an SRAM, the part inside the core blocked
set halo_area 0.0
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {max([ord::dbu_to_microns [$box xMin]] - $::lane_halo, $core_x0)}]
  set y0 [expr {max([ord::dbu_to_microns [$box yMin]] - $::lane_halo, $core_y0)}]
  set x1 [expr {min([ord::dbu_to_microns [$box xMax]] + $::lane_halo, $core_x1)}]
  set y1 [expr {min([ord::dbu_to_microns [$box yMax]] + $::lane_halo, $core_y1)}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set halo_area [expr {$halo_area + ($x1 - $x0) * ($y1 - $y0)}]
}

# Starting utilization: standard cells over the core less SRAMs and halos
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                           * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set placeable [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $halo_area}]
set ::lane_utilization [expr {100.0 * $cell_area / $placeable}]
utl::info FLW 941 [format "starting utilization %.1f%% (%.0f um2 of cells in %.0f um2 placeable)" \
                     $::lane_utilization $cell_area $placeable]

# scan inputs held until stitching, then every endpoint must be timed
scan_hold_inputs
check_constrained
