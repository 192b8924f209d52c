# After the tree: the lanes' clock pins balanced, the top's flops balanced to
# the lanes' flops, constraints on the built tree, then repair

source $::env(TOP_FLOW_DIR)/clock_tree.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::lane_delay_count 0

# Lane clock pins
# The trunk is symmetric, so only a lane more than TOP_LANE_TOLERANCE_NS early
# gets delay cells. Legalizing them lengthens their wires, so a second round
# takes up what the first one left.
set lane_pins [top_lane_clock_pins]
foreach round {1 2} {
  set latest [lindex [lane_arrival_range $lane_pins slow] 1]
  foreach pin $lane_pins {
    set gap [expr {$latest - [lane_clock_arrival $pin slow]}]
    if {$gap > $::env(TOP_LANE_TOLERANCE_NS)} {
      top_delay_entry [get_pins ${::top_lane_buffer}_[get_name [get_cells -of_objects $pin]]/A] $gap
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
lassign [lane_arrival_range $lane_pins slow] lanes_earliest lanes_latest
set lane_latency [top_lane_latency]
set target [expr {($lanes_earliest + $lanes_latest) / 2.0 + $lane_latency}]
utl::info FLW 984 [format "lane clock pins %.3f to %.3f ns, lane registers %.3f ns behind them: the top's flops at %.3f ns at slow" \
                     $lanes_earliest $lanes_latest $lane_latency $target]

# Late branches
# A gate whose registers come in more than TOP_TRIM_NS after where the
# strip's entry will put them (a wide tree, such as the bin stage's) leaves
# the strip's gate tree and takes its clock from a buffer of its own on the
# strip's node, ahead of the entry. The entry below delays a strip whose
# median branch is more than TOP_TRIM_NS early until that median meets the
# target, and every branch with it, so a branch's lateness counts from the
# median there and from the target elsewhere. Counted from the target alone,
# the second top with spares (lane registers 0.12 ns later, so a later
# target) promoted no gate; the north entry's 0.43 ns then took the bin
# stage's gate to 0.31 ns after the target, and its registers failed port
# skew (0.588 ns at slow).
set branches [top_branches]
set references {}
foreach strip {north south} {
  set middles {}
  dict for {branch sinks} $branches {
    if {[llength $sinks] > 0 && [top_strip_of_pin [get_pins $branch]] eq $strip} {
      lappend middles [top_middle $sinks]
    }
  }
  set reference $target
  if {[llength $middles] > 0} {
    set median [lindex [lsort -real $middles] [expr {[llength $middles] / 2}]]
    if {$target - $median > $::env(TOP_TRIM_NS)} {
      set reference $median
    }
  }
  dict set references $strip $reference
  utl::info FLW 936 [format "%s strip: late gates counted from %.3f ns at slow" $strip $reference]
}
set promoted 0
dict for {branch sinks} $branches {
  set pin [get_pins $branch]
  if {[llength $sinks] == 0 || [string match "${::top_free}_*" $branch]} {
    continue
  }
  set strip [top_strip_of_pin $pin]
  if {[top_middle $sinks] - [dict get $references $strip] > $::env(TOP_TRIM_NS)} {
    set node [[ord::get_db_block] findNet [dict get $::top_node_nets $strip]]
    set early_net [lane_place_buffer clock_early_[incr promoted] $::lane_branch_buffer $node {*}[lane_pin_centre [list $pin]]]
    lane_move_pins [list $pin] $early_net
  }
}
if {$promoted > 0} {
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 986 "$promoted late gates moved ahead of the strip's entry"

# Each strip's branches to the target
# The strip's entry gets the delay that brings its median branch to the
# target. Branches more than TOP_TRIM_NS early then get delay cells of their
# own, in two rounds as above.
foreach round {1 2} {
  foreach strip {north south} {
    set entry [get_pins -quiet ${::top_entry}_$strip/A]
    if {$entry eq ""} {
      continue
    }
    set strip_branches {}
    dict for {branch sinks} $branches {
      if {[top_strip_of_pin [get_pins $branch]] eq $strip && [llength $sinks] > 0} {
        dict set strip_branches $branch [top_middle $sinks]
      }
    }
    set middles [lsort -real [dict values $strip_branches]]
    set common [expr {$target - [lindex $middles [expr {[llength $middles] / 2}]]}]
    if {$common > $::env(TOP_TRIM_NS)} {
      top_delay_entry $entry $common
    }
    set trimmed 0
    set late 0
    dict for {branch middle} $strip_branches {
      set gap [expr {$target - [top_middle [dict get $branches $branch]]}]
      if {$gap > $::env(TOP_TRIM_NS)} {
        incr trimmed [top_delay_entry [get_pins $branch] $gap]
      } elseif {$gap < -$::env(TOP_TRIM_NS)} {
        incr late
      }
    }
    utl::info FLW 985 "round $round, $strip strip: [dict size $strip_branches] branches, $trimmed delay cells to trim them, $late later than the target"
  }
  detailed_placement
  estimate_parasitics -placement
}

# Clock pins left on a long wire
# The tree builder can leave a leaf buffer driving flops up to 1 mm away, and
# their clock pins then see slow edges. A buffer on that leaf net beside them
# made them 0.4 ns later than the other port registers. Instead, such pins
# get a buffer beside them for each group of up to 8 along the strip, fed
# from the net ahead of their leaf buffer.
set slow_groups {}
foreach pin [lane_flop_clock_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::lane_clock_slew_limit} {
    dict lappend slow_groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set slow_count 0
set leaf_groups {}
dict for {net_name pins} $slow_groups {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set feed $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  # groups of up to 8 pins within 100 um of the group's first, along x
  set pins [lsort -real -index 1 [lmap pin $pins {list $pin {*}[lane_pin_centre [list $pin]]}]]
  while {[llength $pins] > 0} {
    lassign [lindex $pins 0] first_pin first_x first_y
    set group {}
    set rest {}
    foreach item $pins {
      lassign $item pin x y
      if {[llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= 100.0} {
        lappend group $pin
      } else {
        lappend rest $item
      }
    }
    set leaf_net [lane_place_buffer clock_leaf_[incr ::lane_delay_count] $::lane_branch_buffer $feed \
                    {*}[lane_pin_centre $group]]
    lane_move_pins $group $leaf_net
    dict set leaf_groups clock_leaf_$::lane_delay_count $group
    incr slow_count [llength $group]
    set pins $rest
  }
}

# The wire from the tree to such a buffer can be 1 mm long, so a group still
# later than the target by TOP_TRIM_NS takes its clock one level nearer the
# root, up to the gate or branch entry.
detailed_placement
estimate_parasitics -placement
set raised 0
foreach round {1 2 3} {
  set moved 0
  dict for {leaf group} $leaf_groups {
    set latest [lindex [lane_arrival_range $group slow] 1]
    if {$latest eq "" || $latest - $target <= $::env(TOP_TRIM_NS)} {
      continue
    }
    set input [[[ord::get_db_block] findInst $leaf] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $parent
    incr moved
  }
  if {$moved == 0} {
    break
  }
  incr raised $moved
  estimate_parasitics -placement
}
utl::info FLW 987 "$slow_count clock pins over [expr {$::lane_clock_slew_limit * 1000}] ps at slow moved to buffers of their own, $raised times a level nearer the root"
detailed_placement
estimate_parasitics -placement
utl::info FLW 988 [format "lane clock pins %.3f to %.3f ns at slow" {*}[lane_arrival_range $lane_pins slow]]
foreach strip {north south} {
  set sinks {}
  dict for {branch branch_sinks} $branches {
    if {[top_strip_of_pin [get_pins $branch]] eq $strip} {
      lappend sinks {*}$branch_sinks
    }
  }
  if {[llength $sinks] > 0} {
    utl::info FLW 988 [format "%s strip: %d flops %.3f to %.3f ns at slow" $strip [llength $sinks] \
                         {*}[lane_arrival_range $sinks slow]]
  }
}

# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# The tree builder clones clock gates next to their flops, which leaves long
# enable nets unbuffered, so the electrical repair comes before the timing repair.
repair_design_helper
repair_timing_helper

detailed_placement
utl::info FLW 974 "placement violations [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
