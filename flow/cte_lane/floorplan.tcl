# Lane outline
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

# Frozen outline
# The outline was derived from the frozen RTL's scan netlist at 53% of the
# placeable area (doc/plan.rst, Lane floorplan) and is fixed here, so that a
# netlist change can no longer move it. The utilization it now gives is only
# reported.
set ::lane_halo 10.0
set ::lane_core $::env(LANE_CORE_AREA)
set ::env(CORE_AREA) $::lane_core
set ::env(DIE_AREA) $::env(LANE_DIE_AREA)
lassign $::lane_core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {$core_width > 2 * $core_height || $core_height > 2 * $core_width} {
  utl::error FLW 921 "lane core $core_width by $core_height is longer than 2:1"
}
set sram_span_x [expr {2 * ($::lane_sram_width + $::lane_halo)}]
set sram_span_y [expr {2 * ($::lane_sram_height + $::lane_halo)}]
set placeable [expr {$core_width * $core_height - $sram_span_x * $sram_span_y}]

set ::lane_corridor [expr {$core_width - $sram_span_x}]
set ::lane_band [expr {$core_height - $sram_span_y}]
utl::info FLW 922 [format "cells %.0f um2 with scan, core %.2f x %.2f um, corridor %.2f um, band %.2f um, utilization %.1f%%" \
                     $cell_area $core_width $core_height $::lane_corridor $::lane_band [expr {100.0 * $cell_area / $placeable}]]
