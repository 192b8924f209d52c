# Top clock structure ahead of the tree builder
# clk enters at the south edge at the foot of the vertical channel. A root
# buffer there feeds a south node and a trunk up the channel to a north node.
# Each node drives a buffer beside each lane clock pin of its strip and the
# entry buffer of its strip's own sinks; behind each entry, one buffer drives
# the strip's clock gates and another its free flops. The tree builder then
# builds only the strips' flop and gate branches and the pclk tree. Delays
# that balance all of this come after the tree, in cts.tcl.

source $::env(TOP_FLOW_DIR)/clock_tree.tcl

set block [ord::get_db_block]
set channel_x [top_channel_x]
set root_net [lane_clock_root_net]
set core [$block getCoreArea]
set pin_box [[$block findBTerm $::lane_clock_port] getBBox]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set south_y [expr {$core_bottom + 20.0}]
set north_y [expr {[ord::dbu_to_microns [$core yMax]] - $::env(TOP_NORTH_STRIP_HEIGHT) / 2.0}]

# Clock gates split by region
# The column and bin stages serve all four lanes, so a gate's registers can lie
# in both strips and on both sides of the channel. Left whole, the tree
# builder clones such a gate into the far strip on a 2.5 mm wire, and one tree
# across a whole strip comes out late. Each gate gets a copy in every other
# region that holds at least TOP_GATE_SPLIT_MIN of its registers, on the same
# enables, driving them there.
# Each side of the channel is cut again halfway to the die's edge: at the
# rebuild on the second budget set, 28 bin registers within 400 um east of the
# channel shared the south-east copy with registers 1.1 to 1.7 mm further east,
# and their leaf groups, hung on that tree, made them the latest port registers.
# A region with too few registers for a copy joins the nearest copy.
proc top_region_of {iterm channel_x} {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set side [expr {$x < $channel_x ? "west" : "east"}]
  set part [expr {abs($x - $channel_x) < $channel_x / 2.0 ? "near" : "far"}]
  return [top_strip_of $iterm]_${side}_$part
}
set split 0
foreach gate [lane_clock_gates] {
  set inst [sta::sta_to_db_inst $gate]
  set gate_region [top_region_of [$inst findITerm CLK] $channel_x]
  set far {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set region [top_region_of $iterm $channel_x]
    if {[$iterm isInputSignal] && $region ne $gate_region} {
      dict lappend far $region $iterm
    }
  }
  # clock nets to choose from, with the centre of their registers
  lassign [$inst getLocation] gate_x gate_y
  set nets [list [list [[$inst findITerm GCLK] getNet] [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]]
  set small {}
  dict for {region iterms} $far {
    if {[llength $iterms] < $::env(TOP_GATE_SPLIT_MIN)} {
      dict set small $region $iterms
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$region]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block [$copy getName]_gclk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    lassign [top_iterm_centre $iterms] x y
    top_move_iterms $iterms $copy_net
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    lappend nets [list $copy_net $x $y]
    incr split
  }
  dict for {region iterms} $small {
    lassign [top_iterm_centre $iterms] x y
    set best [lindex [lsort -real -index 0 [lmap item $nets {
      lassign $item net nx ny
      list [expr {abs($nx - $x) + abs($ny - $y)}] $net
    }]] 0 1]
    if {$best ne [[$inst findITerm GCLK] getNet]} {
      top_move_iterms $iterms $best
    }
  }
}
utl::info FLW 979 "$split copies of clock gates in the regions of their registers"

# sinks by strip, found before any of them moves
set lane_pins [top_lane_clock_pins]
set gate_pins [get_pins -of_objects [lane_clock_gates] -filter "direction == input && lib_pin_name == CLK"]
set free_pins [lane_free_clock_pins]
foreach strip {north south} {
  set strip_lanes($strip) {}
  set strip_gates($strip) {}
  set strip_free($strip) {}
  set strip_spares($strip) {}
}

# Spare flops get a branch of their own. On the free flops' branch they
# spread its tree over the whole strip, and the bin registers on it came out
# 0.9 ns after the port registers' mean.
set spare_pins {}
set free_pins [lmap pin $free_pins {
  if {[string match spare* [get_name [get_cells -of_objects $pin]]]} {
    lappend spare_pins $pin
    continue
  }
  set pin
}]
foreach pin $spare_pins {
  lappend strip_spares([top_strip_of_pin $pin]) $pin
}
foreach pin $lane_pins {
  lappend strip_lanes([top_strip_of_pin $pin]) $pin
}
foreach pin $gate_pins {
  lappend strip_gates([top_strip_of_pin $pin]) $pin
}
foreach pin $free_pins {
  lappend strip_free([top_strip_of_pin $pin]) $pin
}

# Trunk
# The root at the foot of the channel drives a line of repeaters up the
# channel to the crossing of the channels, where the trunk splits into two
# equal halves, one up to the north node and one back down to the south node.
# All four lane pins then see the same trunk, and no delay cell is needed to
# bring the south lanes level with the north ones.
proc top_trunk_line {name input_net x from_y to_y step} {
  set count [expr {max(1, int(ceil(abs($to_y - $from_y) / $step)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set y [expr {$from_y + ($to_y - $from_y) * $index / double($count)}]
    set net [lane_place_buffer ${name}_$index sg13g2_buf_16 $net $x $y]
  }
  return $net
}

set step $::env(TOP_TRUNK_STEP)
set lane_boxes [lmap lane [top_lanes] {$lane getBBox}]
set south_lanes_top [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMax}]]
set north_lanes_bottom [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMin}]]
set centre_y [ord::dbu_to_microns [expr {($south_lanes_top + $north_lanes_bottom) / 2}]]
set half [expr {$north_y - $centre_y}]
set root_x [expr {([ord::dbu_to_microns [$pin_box xMin]] + $channel_x) / 2.0}]
set root_net [lane_place_buffer $::top_root sg13g2_buf_16 $root_net $root_x $south_y]
set centre_net [top_trunk_line ${::top_trunk}_up $root_net $channel_x $south_y $centre_y $step]
set node_net(north) [top_trunk_line ${::top_trunk}_north $centre_net $channel_x $centre_y $north_y $step]
set node_net(south) [top_trunk_line ${::top_trunk}_south $centre_net [expr {$channel_x - 10.0}] $centre_y \
                       [expr {$centre_y - $half}] $step]
set ::top_node_nets [dict create north [$node_net(north) getName] south [$node_net(south) getName]]
utl::info FLW 980 [format "clock trunk: root at %.1f um, split at %.1f um, halves of %.1f um" $root_x $centre_y $half]

# lane pins, strip entries, gates and free flops
set branch_nets {}
foreach strip {north south} {
  foreach pin $strip_lanes($strip) {
    set lane [get_name [get_cells -of_objects $pin]]
    lassign [lane_pin_centre [list $pin]] x y
    set y [expr {$strip eq "north" ? $y + $::env(TOP_LANE_HALO) : $y - $::env(TOP_LANE_HALO) - 4.0}]
    set lane_net [lane_place_buffer ${::top_lane_buffer}_$lane sg13g2_buf_16 $node_net($strip) $x $y]
    lane_move_pins [list $pin] $lane_net
  }
  set sinks [concat $strip_gates($strip) $strip_free($strip)]
  if {[llength $sinks] == 0} {
    continue
  }
  set entry_net [lane_place_buffer ${::top_entry}_$strip sg13g2_buf_16 $node_net($strip) {*}[lane_pin_centre $sinks]]
  if {[llength $strip_gates($strip)] > 0} {
    set gates_net [lane_place_buffer ${::top_gates}_$strip $::lane_branch_buffer $entry_net {*}[lane_pin_centre $strip_gates($strip)]]
    lane_move_pins $strip_gates($strip) $gates_net
    lappend branch_nets [$gates_net getName]
  }
  if {[llength $strip_free($strip)] > 0} {
    set free_net [lane_place_buffer ${::top_free}_$strip $::lane_branch_buffer $entry_net {*}[lane_pin_centre $strip_free($strip)]]
    lane_move_pins $strip_free($strip) $free_net
    lappend branch_nets [$free_net getName]
  }
  if {[llength $strip_spares($strip)] > 0} {
    set spare_net [lane_place_buffer clock_spares_$strip $::lane_branch_buffer $entry_net {*}[lane_pin_centre $strip_spares($strip)]]
    lane_move_pins $strip_spares($strip) $spare_net
    lappend branch_nets [$spare_net getName]
    utl::info FLW 935 "$strip strip: [llength $strip_spares($strip)] spare flops on a branch of their own"
  }
  utl::info FLW 981 "$strip strip: [llength $strip_lanes($strip)] lane clock pins, [llength $strip_gates($strip)] clock gates, [llength $strip_free($strip)] free flops"
}

# APB clock
# pclk enters beside clk, and its registers are the APB logic in the north
# strip and the APB reset synchronizer at the south edge. A root buffer at
# the pin feeds the south registers and a line of repeaters up the channel,
# beside the clk trunk, to the north ones, so that the tree builder sees no
# long wire.
set apb_port [$block findBTerm pclk]
set apb_pins {}
foreach iterm [[$apb_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend apb_pins [top_strip_of $iterm] $iterm
  }
}
set apb_x [ord::dbu_to_microns [[$apb_port getBBox] xMin]]
set apb_root [lane_place_buffer ${::top_apb}_root sg13g2_buf_16 [$apb_port getNet] $apb_x $south_y]
set apb_feed(south) $apb_root
set apb_feed(north) [top_trunk_line ${::top_apb}_trunk $apb_root [expr {$channel_x + 10.0}] $south_y $north_y $step]
set apb_nets {}
dict for {strip iterms} $apb_pins {
  set net [lane_place_buffer ${::top_apb}_$strip $::lane_branch_buffer $apb_feed($strip) {*}[top_iterm_centre $iterms]]
  top_move_iterms $iterms $net
  lappend apb_nets [$net getName]
  utl::info FLW 978 "$strip strip: [llength $iterms] registers on pclk"
}

# The tree builder takes its arguments from CTS_ARGS after this hook, so the
# branch nets are named there: the strips' branches, every gated clock and the
# APB clock. The IHP fanout limit of 8 binds each leaf.
# The tree builder splits its list of nets at spaces and looks each name up in
# the database, so the names go in as the database spells them (bus indices
# escaped) and the list as a plain string.
foreach gate [lane_clock_gates] {
  lappend branch_nets [[[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet] getName]
}
lappend branch_nets {*}$apb_nets
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                       -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                       -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
                       -clk_nets [join $branch_nets " "]]
utl::info FLW 982 "tree builder on [llength $branch_nets] nets"
