# Die from the lane outline, the strips and the channels

set lane [[ord::get_db] findMaster cte_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set channel $::env(TOP_CHANNEL_WIDTH)

# Two lane rows, one channel between them, a strip above and below
set die_height [expr {$::env(TOP_NORTH_STRIP_HEIGHT) + $::env(TOP_SOUTH_STRIP_HEIGHT) \
                        + 2 * $lane_height + $channel}]

# The west and east margins take up what the aspect ratio leaves over
set site 0.48
set die_width [expr {$site * round($::env(TOP_ASPECT) * $die_height / $site)}]
set margin [expr {($die_width - 2 * $lane_width - $channel) / 2}]

# No ring, so the core stays close to the die edge
set core_x [expr {16 * $site}]
set core_y [expr {2 * 3.78}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]

utl::info FLW 970 [format "Die %.2f x %.2f um, aspect %.3f, side margins %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $margin]
