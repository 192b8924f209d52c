# Clock structure ahead of the tree builder
# The clock pin feeds two buffers. The trunk buffer drives the three clock
# gates and the branch buffer of the free flops, so that every flop hangs one
# level below the root. The SRAM buffer starts an early branch of its own.
# The tree builder then builds only the four flop branches.

source $::env(LANE_FLOW_DIR)/clock_tree.tcl

set block [ord::get_db_block]
set root_net [lane_clock_root_net]
set core [$block getCoreArea]
set pin_box [[$block findBTerm $::lane_clock_port] getBBox]
set root_x [ord::dbu_to_microns [$pin_box xMin]]
set root_y [expr {[ord::dbu_to_microns [$core yMax]] - 8.0}]

# pins by branch, found before any of them moves
set sram_pins [lane_sram_clock_pins]
set free_pins [lane_free_clock_pins]
set gate_pins [get_pins -of_objects [lane_clock_gates] -filter "direction == input && lib_pin_name == CLK"]

# trunk to the gates and the free branch
set trunk_net [lane_place_buffer $::lane_trunk sg13g2_buf_16 $root_net $root_x $root_y]
lane_move_pins $gate_pins $trunk_net
set free_net [lane_place_buffer $::lane_free_branch $::lane_branch_buffer $trunk_net {*}[lane_pin_centre $free_pins]]
lane_move_pins $free_pins $free_net
utl::info FLW 970 "[llength $gate_pins] clock gates and [llength $free_pins] free flops below $::lane_trunk"

# SRAM branch: a repeater where the corridor meets the band, then one leaf
# buffer for each side at the middle of its four clock pins
set sram_net [lane_place_buffer $::lane_sram_branch sg13g2_buf_16 $root_net [expr {$root_x + 6.0}] $root_y]
set middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set band_y [lindex [lane_pin_centre $sram_pins] 1]
set sram_net [lane_place_buffer ${::lane_sram_branch}_band sg13g2_buf_16 $sram_net $middle $band_y]
set sides {}
foreach pin $sram_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  dict lappend sides [expr {[ord::dbu_to_microns $x] < $middle ? "west" : "east"}] $pin
}
dict for {side pins} $sides {
  set leaf_net [lane_place_buffer ${::lane_sram_branch}_$side $::lane_sram_leaf_buffer $sram_net {*}[lane_pin_centre $pins]]
  lane_move_pins $pins $leaf_net
  utl::info FLW 971 "[llength $pins] SRAM clock pins on ${::lane_sram_branch}_$side at [lane_pin_centre $pins]"
}

# The tree builder takes its arguments from CTS_ARGS after this hook, so the
# branch nets are named there; the IHP fanout limit of 8 binds each leaf.
set branch_nets [list [$free_net getName]]
foreach gate [lane_clock_gates] {
  lappend branch_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
                       -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                       -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
                       -clk_nets $branch_nets]
utl::info FLW 972 "tree builder on $branch_nets"
