# Lanes in a 2 x 2 array with their pin edges facing the strips

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cte_lane"} {
    dict set lanes [$inst getName] $inst
  }
}
if {[lsort [dict keys $lanes]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  utl::error FLW 971 "Expected lanes u_lane0 to u_lane3, found [dict keys $lanes]"
}
set lane_master [[dict get $lanes u_lane0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Lane corners on the vertical track grid
set site 0.48
set channel [expr {$site * floor($::env(TOP_CHANNEL_WIDTH) / $site)}]
set west [expr {$site * round(($die_width - 2 * $lane_width - $channel) / 2 / $site)}]
set east [expr {$west + $lane_width + $channel}]
set north [expr {$die_height - $::env(TOP_NORTH_STRIP_HEIGHT) - $lane_height}]
set south $::env(TOP_SOUTH_STRIP_HEIGHT)

# North lanes upright, south lanes mirrored so that their pin edge faces down
foreach {name x y orient} [list \
  u_lane0 $west $north R0 \
  u_lane1 $east $north R0 \
  u_lane2 $west $south MX \
  u_lane3 $east $south MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [dict get $lanes $name] setPlacementStatus FIRM
}

# Keep-out around each lane
# The halo alone leaves the rows beside a lane in place, so a hard blockage
# over lane and halo keeps the legalizer out as well.
set halo $::env(TOP_LANE_HALO)
dict for {name inst} $lanes {
  set dbu [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $dbu $dbu $dbu $dbu
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}

# Channels and the margins beside the lanes carry wires and repeaters only
# With cells allowed there, the placer let logic of the north strip drift down
# the channel and the margins into the south strip, and its nets then crossed
# between the strips. These blockages are hard for global placement, which
# keeps each strip's logic in its strip, and soft from then on (strips.tcl),
# so that repair can put repeaters on the long wires through them.
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set bottom [expr {$south - $halo}]
set top [expr {$north + $lane_height + $halo}]
create_blockage -region [list $core_west $bottom $west $top]
create_blockage -region [list [expr {$west + $lane_width}] $bottom $east $top]
create_blockage -region [list [expr {$east + $lane_width}] $bottom $core_east $top]
create_blockage -region [list $west [expr {$south + $lane_height}] [expr {$east + $lane_width}] $north]

# No top signal may cross a lane: the abstract has to block every signal layer
set lane_area [expr {double([$lane_master getWidth]) * [$lane_master getHeight]}]
set blocked {}
foreach box [$lane_master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr blocked $layer [expr {[$box getDX] * [$box getDY]}]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set share [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] / $lane_area : 0}]
  if {$share < 0.95} {
    utl::error FLW 972 [format "The lane abstract blocks only %.0f%% of %s" [expr {100 * $share}] $layer]
  }
}

puts [format "Lanes at x %.2f and %.2f, y %.2f and %.2f; channels %.2f um" \
  $west $east $south $north $channel]

source $::env(COMMON_FLOW_DIR)/checks.tcl

proc lane_orientation {inst} {
  return [expr {[$inst getName] in {u_lane0 u_lane1} ? "R0" : "MX"}]
}
check_macro_placement lane_orientation

# The flow runs the macro placer next even with every macro fixed, and it stops
# on the blockages around the lanes (MPL-0065), so this session skips it.
proc ::rtl_macro_placer {args} {
  utl::info FLW 977 "lanes fixed at the floorplan, macro placer not run"
}
