# Top clock tree: names and queries for the tree hooks and reports
# The lane's clock-tree procedures serve here too (buffers placed by hand,
# pins moved, clock arrival by corner, delay cells); this file adds the top's
# names and the lanes as sinks.

source $::env(PROJECT_ROOT)/flow/cte_lane/clock_tree.tcl

set ::top_root clock_root
set ::top_trunk clock_trunk
set ::top_lane_buffer clock_lane
set ::top_entry clock_entry
set ::top_gates clock_gates
set ::top_free clock_free
set ::top_apb clock_apb
set ::top_lane_cell cte_lane

# Lane instances
proc top_lanes {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::top_lane_cell} {
      lappend lanes $inst
    }
  }
  return $lanes
}

# Clock pins of the lanes
proc top_lane_clock_pins {} {
  return [lmap lane [top_lanes] {get_pins [$lane getName]/$::lane_clock_port}]
}

# x of the vertical channel between the lane columns, in microns
proc top_channel_x {} {
  set middle [expr {[[[ord::get_db_block] getCoreArea] xMax] / 2}]
  set west_edge 0
  set east_edge [[[ord::get_db_block] getCoreArea] xMax]
  foreach lane [top_lanes] {
    set box [$lane getBBox]
    if {[$box xMax] <= $middle} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  return [ord::dbu_to_microns [expr {($west_edge + $east_edge) / 2}]]
}

# Strip of an instance pin, of the database or the timer: north or south of
# the die's middle
proc top_strip_of {iterm} {
  set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
  lassign [$iterm getAvgXY] found x y
  return [expr {$y > $middle ? "north" : "south"}]
}

proc top_strip_of_pin {pin} {
  return [top_strip_of [sta::sta_to_db_pin $pin]]
}

# Mean location of some database pins, in microns
proc top_iterm_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {$x / $count}]] \
            [ord::dbu_to_microns [expr {$y / $count}]]]
}

# Move database pins to a net
proc top_move_iterms {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Mean clock arrival at the lane's registers behind its clock pin, in ns, as
# the lane's slow abstract session measured it: the reference of the lane's
# port budgets, which the top's own registers are balanced to. The view's
# max_clock_tree_path is the latest register and put the top's registers
# 0.35 to 0.43 ns after the lanes' mean. A missing value stops the run.
proc top_lane_latency {} {
  set file_name $::env(TOP_LANE_MEAN)
  if {![file readable $file_name]} {
    utl::error FLW 989 "no mean lane clock arrival in $file_name"
  }
  set channel [open $file_name]
  set latency [string trim [read $channel]]
  close $channel
  if {![string is double -strict $latency]} {
    utl::error FLW 989 "no mean lane clock arrival in $file_name"
  }
  return $latency
}

# Flop branches of the top: each clock gate's clock pin and each strip's free
# flop buffer, with the register clock pins behind them. The lane's
# procedure finds one free branch, so it runs once per strip.
proc top_branches {} {
  set branches {}
  set lane_free $::lane_free_branch
  foreach strip {north south} {
    if {[[ord::get_db_block] findInst ${::top_free}_$strip] eq "NULL"} {
      continue
    }
    set ::lane_free_branch ${::top_free}_$strip
    set branches [dict merge $branches [lane_branches]]
  }
  set ::lane_free_branch $lane_free
  return $branches
}

# Delay cells ahead of an entry pin until its clock comes about some time
# later at the slow corner; returns the count of cells added
proc top_delay_entry {entry_pin shift} {
  set location [lane_pin_centre [list $entry_pin]]
  set start [lane_entry_arrival $entry_pin]
  set count 0
  while {1} {
    set added [expr {[lane_entry_arrival $entry_pin] - $start}]
    set cell [lane_delay_cell [expr {$shift - $added}]]
    if {$cell eq ""} {
      break
    }
    set input_net [sta::sta_to_db_net [get_nets -of_objects $entry_pin]]
    set delay_net [lane_place_buffer clock_delay_[incr ::lane_delay_count] $cell $input_net {*}$location]
    lane_move_pins [list $entry_pin] $delay_net
    dict set ::lane_delay_cells $cell [expr {[lane_entry_arrival $entry_pin] - $start - $added}]
    incr count
  }
  utl::info FLW 983 [format "%s: %d delay cells, %.3f ns added for %.3f ns" [get_full_name $entry_pin] $count \
                       [expr {[lane_entry_arrival $entry_pin] - $start}] $shift]
  return $count
}

# Middle of a set of clock pins' arrivals at the slow corner
proc top_middle {pins} {
  lassign [lane_arrival_range $pins slow] earliest latest
  return [expr {($earliest + $latest) / 2.0}]
}
