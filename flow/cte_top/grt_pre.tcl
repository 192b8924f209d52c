# Before global routing: clock nets without non-default rules, and antenna
# cells at the lanes' edges

source $::env(TOP_FLOW_DIR)/clock_tree.tcl

# The tree builder gives its nets double spacing; as in the lane, the router
# converges better without, and the clock nets here are short leaves or the
# trunk, which runs alone up the channel.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 990 "non-default rule taken off $count nets"

# Antenna cells
# The lane's abstract carries no antenna values, so a net that crosses a
# lane's edge can break the antenna rule in the merged layout while the
# router's own check passes. Each lane input gets an antenna cell beside its
# pin, and each gate input that a lane output drives gets one beside its cell.
# Hook scripts run inside a procedure, so the count is a global.
set master [[ord::get_db] findMaster $::env(TOP_ANTENNA_CELL)]
set halo [ord::microns_to_dbu $::env(TOP_LANE_HALO)]
set ::top_antenna_count 0
proc top_antenna_cell {master net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master antenna_lane_[incr ::top_antenna_count]]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach lane [top_lanes] {
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # beside the pin, just outside the lane's keep-out
      lassign [$iterm getAvgXY] found x y
      set near_top [expr {[$box yMax] - $y < $y - [$box yMin]}]
      set y [expr {$near_top ? [$box yMax] + $halo : [$box yMin] - $halo - [$master getHeight]}]
      top_antenna_cell $master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane} {
          lassign [[$load getInst] getOrigin] x y
          top_antenna_cell $master $net $x $y
        }
      }
    }
  }
}
utl::info FLW 991 "$::top_antenna_count antenna cells beside the lanes' inputs and the gates that lanes drive"
global_connect
detailed_placement
utl::info FLW 992 "placement violations [check_placement -verbose]"
