# After the tree: branch delays, constraints on the built tree, SRAM hold
# report, then timing and hold repair

source $::env(LANE_FLOW_DIR)/clock_tree.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch delays
# Each flop branch gets delay cells ahead of its gate (or branch buffer) until
# its earliest flop is LANE_SRAM_ADVANCE behind the latest SRAM clock pin at
# the slow corner (never less), and then until its middle meets the latest
# branch's middle, so that port budgets measured from the mean hold for
# every branch.
# A delay cell shifts the whole branch, so only the entry pin is timed again.
set sram_latest [lindex [lane_arrival_range [lane_sram_clock_pins] slow] 1]
set target [expr {$sram_latest + $::env(LANE_SRAM_ADVANCE)}]
utl::info FLW 975 [format "SRAM clock pins at %.3f ns, flops from %.3f ns at slow" $sram_latest $target]
set branches [lane_branches]
set shifts {}
dict for {entry sinks} $branches {
  lassign [lane_arrival_range $sinks slow] earliest latest
  set shift [expr {max(0.0, $target - $earliest)}]
  dict set shifts $entry [list $shift [expr {($earliest + $latest) / 2 + $shift}]]
}
set middle [tcl::mathfunc::max {*}[lmap {entry value} $shifts {lindex $value 1}]]
set ::lane_delay_count 0
dict for {entry value} $shifts {
  lassign $value needed branch_middle
  set shift [expr {$needed + $middle - $branch_middle}]
  set entry_pin [get_pins $entry]
  set location [lane_pin_centre [list $entry_pin]]
  set entry_start [lane_entry_arrival $entry_pin]
  set count 0
  while {1} {
    set added [expr {[lane_entry_arrival $entry_pin] - $entry_start}]
    set cell [lane_delay_cell [expr {$shift - $added}]]
    if {$cell eq "" && $added < $needed} {
      set cell [lindex [lsort -stride 2 -index 1 -real $::lane_delay_cells] 0]
    }
    if {$cell eq ""} {
      break
    }
    set input_net [sta::sta_to_db_net [get_nets -of_objects $entry_pin]]
    set delay_net [lane_place_buffer clock_delay_[incr ::lane_delay_count] $cell $input_net {*}$location]
    lane_move_pins [list $entry_pin] $delay_net
    dict set ::lane_delay_cells $cell [expr {[lane_entry_arrival $entry_pin] - $entry_start - $added}]
    incr count
  }
  utl::info FLW 977 [format "%s: %d delay cells, %.3f ns added for %.3f ns" $entry $count \
                       [expr {[lane_entry_arrival $entry_pin] - $entry_start}] $shift]
}

# Clock pins left on a long wire
# The tree builder hangs a few flops on upper levels of a branch, far from
# their driver; each such pin gets a buffer of its own beside it.
set slow_pins {}
foreach pin [lane_flop_clock_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::lane_clock_slew_limit} {
    lappend slow_pins $pin
  }
}
foreach pin $slow_pins {
  set input_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set leaf_net [lane_place_buffer clock_leaf_[incr ::lane_delay_count] sg13g2_buf_4 $input_net \
                  {*}[lane_pin_centre [list $pin]]]
  lane_move_pins [list $pin] $leaf_net
}
utl::info FLW 974 "[llength $slow_pins] clock pins over [expr {$::lane_clock_slew_limit * 1000}] ps at slow got a buffer"
detailed_placement
estimate_parasitics -placement
dict for {entry sinks} $branches {
  utl::info FLW 979 [format "%s: flops %.3f to %.3f ns at slow" $entry {*}[lane_arrival_range $sinks slow]]
}

# Constraints again: port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_DIR)/flow.sdc
estimate_parasitics -placement
check_constrained

# SRAM inputs before hold repair, both corners
lane_report_sram_hold $::env(REPORTS_DIR)/4_sram_hold_before.rpt "before hold repair"

# Repair
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
lane_report_sram_hold $::env(REPORTS_DIR)/4_sram_hold_after.rpt "after hold repair"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
