# Lane outline from the scan netlist
# The four SRAMs sit in the core's corners. Standard cells fill a band across
# the middle, which every SRAM's pin edge faces, and a corridor that joins the
# band to the pins on the north edge.

source $::env(COMMON_FLOW_DIR)/scan.tcl

# scan flops
scan_replace_flops scan_en

# Cell area, SRAMs and the buffers that ABC left aside. The flow gives every
# tied pin a tie cell of its own (most of them on the resets of flops without
# one), so ties count once for each pin they drive.
set block [ord::get_db_block]
set cell_area 0.0
set ::lane_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend ::lane_srams $inst
    set sram_master $master
    continue
  }
  if {[string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    set copies 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set copies [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      }
    }
  }
  set cell_area [expr {$cell_area + $copies * [ord::dbu_to_microns [$master getWidth]] \
                         * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $::lane_srams] != 4} {
  utl::error FLW 920 "the lane needs four SRAMs, the netlist has [llength $::lane_srams]"
}
set ::lane_sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set ::lane_sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# placeable area at the starting utilization
set ::lane_halo 10.0
set utilization 0.53
set placeable [expr {$cell_area / $utilization}]

# Band and corridor keep the proportions of the first outline (285 to 290 um),
# scaled so that core less SRAMs and inner halos gives the placeable area.
# Once the outline is frozen, LANE_CORRIDOR_UM and LANE_BAND_UM give them.
set sram_span_x [expr {2 * ($::lane_sram_width + $::lane_halo)}]
set sram_span_y [expr {2 * ($::lane_sram_height + $::lane_halo)}]
if {[info exists ::env(LANE_CORRIDOR_UM)] && [info exists ::env(LANE_BAND_UM)]} {
  set corridor $::env(LANE_CORRIDOR_UM)
  set band $::env(LANE_BAND_UM)
} else {
  set a [expr {290.0 * 285.0}]
  set b [expr {285.0 * $sram_span_x + 290.0 * $sram_span_y}]
  set scale [expr {(-$b + sqrt($b * $b + 4.0 * $a * $placeable)) / (2.0 * $a)}]
  set corridor [expr {290.0 * $scale}]
  set band [expr {285.0 * $scale}]

  # Every pin net runs up the corridor on Metal2 and Metal4, the only upright
  # layers, since the SRAMs block them. Global routing overflowed the 268 um
  # corridor of 8 iterations, so it keeps 0.54 um a pin (290 um for the 537
  # pins) and the band takes the rest of the area.
  set corridor_min [expr {0.54 * [llength [$block getBTerms]]}]
  if {$corridor < $corridor_min} {
    set corridor $corridor_min
    set band [expr {($placeable + $sram_span_x * $sram_span_y) / ($sram_span_x + $corridor) \
                      - $sram_span_y}]
  }
}

# core on the site and row grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {ceil(($sram_span_x + $corridor) / $site_width) * $site_width}]
set core_height [expr {ceil(($sram_span_y + $band) / $row_height) * $row_height}]
if {$core_width > 2 * $core_height || $core_height > 2 * $core_width} {
  utl::error FLW 921 "lane core $core_width by $core_height is longer than 2:1"
}

# The margin holds the outer halos and the pin shapes.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::lane_core [list $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(CORE_AREA) $::lane_core
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin_x}] \
                       [expr {$core_height + 2 * $margin_y}]]

set ::lane_corridor [expr {$core_width - $sram_span_x}]
set ::lane_band [expr {$core_height - $sram_span_y}]
utl::info FLW 922 [format "cells %.0f um2 with scan, core %.2f x %.2f um, corridor %.2f um, band %.2f um" \
                     $cell_area $core_width $core_height $::lane_corridor $::lane_band]
