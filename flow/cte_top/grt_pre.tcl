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

# Lane gates in the antenna check
# The lane's LEF gives each input its gate area and, as ANTENNAMAXAREACAR,
# the ratio that the lane's own wiring already puts on that gate, which
# OpenROAD's checker does not read. Each input's gate area is scaled here to
# the part of the limit that the lane leaves, so that the repair after global
# routing counts both levels. Where the lane leaves less than a tenth, a
# tenth is kept, and the repair then puts a diode on the pin for almost any
# wire of the top's.
set tech [ord::get_db_tech]
set lane_master [[ord::get_db] findMaster $::top_lane_cell]
set gates {}
set lane_ratios {}
set handle [open $::env(TOP_LANE_LEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> area layer]} {
    dict set gates $pin [list $area $layer]
  } elseif {[regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)} $line -> ratio]} {
    if {![dict exists $lane_ratios $pin] || [dict get $lane_ratios $pin] < $ratio} {
      dict set lane_ratios $pin $ratio
    }
  }
}
close $handle
set scaled 0
set floored 0
dict for {pin gate} $gates {
  lassign $gate area layer_name
  set layer [$tech findLayer $layer_name]
  set limit [[$layer getDefaultAntennaRule] getCAR]
  set left [expr {$limit - ([dict exists $lane_ratios $pin] ? [dict get $lane_ratios $pin] : 0)}]
  if {$left < 0.1 * $limit} {
    set left [expr {0.1 * $limit}]
    incr floored
  }
  set model [[$lane_master findMTerm $pin] createDefaultAntennaModel]
  $model addGateAreaEntry [expr {$area * $left / $limit}] $layer
  incr scaled
}
utl::info FLW 959 "$scaled lane inputs checked against what the lane's wiring leaves of the limit, $floored of them at a tenth"
