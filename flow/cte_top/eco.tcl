# ECO on the routed top
# Sign-off of the routed top found the APB reset synchronizer's registers
# clocked 1.2 ns before the other APB port registers, tree buffers over the
# kit's fanout limit of 8, long scan-enable wires to the gate copies, a scan
# output without a port buffer, and one hold miss. A later one missed setup
# on wires that detour round the lanes, which the repairs had timed on
# placement estimates. All are mended here on the routed database, timed on
# extracted parasitics, and only the nets whose pins change are routed again,
# in rounds until the extracted slack holds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_FLOW_DIR)/clock_tree.tcl
source $::env(TOP_FLOW_DIR)/detours.tcl
source $::env(COMMON_FLOW_DIR)/eco_rounds.tcl
set_propagated_clock [all_clocks]

# Grid straps over the lanes, for a database whose floorplan was built
# before the floorplan hook cut them back; on a later one this finds none
source $::env(TOP_FLOW_DIR)/grid_trim.tcl
top_trim_grid

set block [ord::get_db_block]

# Detailed routing and antenna rounds of eco_reroute (eco_rounds.tcl)
set ::eco_route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
                        -droute_end_iter 64 -verbose 1]
set ::eco_antenna_rounds 5

set pins_before [eco_net_pins]
remove_fillers
set masters_before [eco_masters]

estimate_parasitics -placement
global_route -start_incremental

# Spare tie cells that placement pushed away from their spares move back
# to free sites beside them; one that finds none is legalized with the ECO's
# new cells.
source $::env(COMMON_FLOW_DIR)/spares.tcl
source $::env(COMMON_FLOW_DIR)/spare_ties.tcl
foreach tie [spare_ties_home 10 24] {
  dict unset masters_before [$tie getName]
}

# APB clock at the south edge
# The two APB reset synchronizer registers hang on their own short branch at
# the pin, so delay cells there bring them to the middle of the APB registers
# in the north strip.
set ::lane_delay_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(?:delay|leaf)_(\d+)$} [$inst getName] -> index]} {
    set ::lane_delay_count [expr {max($::lane_delay_count, $index)}]
  }
}
set ::lane_clock_port pclk
set apb_pins {}
foreach pin [all_registers -clock [get_clocks pclk] -clock_pins] {
  dict lappend apb_pins [top_strip_of_pin $pin] $pin
}
set gap [expr {[top_middle [dict get $apb_pins north]] - [top_middle [dict get $apb_pins south]]}]
if {$gap > $::env(TOP_LANE_TOLERANCE_NS)} {
  top_delay_entry [get_pins ${::top_apb}_south/A] $gap
}
set ::lane_clock_port clk

# Clock nets over the fanout limit
# With few sinks the tree builder leaves one buffer driving all of them (up
# to 32). Such a net's loads are split by location into groups of 8, each
# behind a buffer of its own.
set limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $iterm]
    }
  }
  if {[llength $loads] <= $limit} {
    continue
  }
  set loads [lmap item [lsort -integer -index 0 $loads] {lindex $item 1}]
  for {set first 0} {$first < [llength $loads]} {incr first $limit} {
    set group [lrange $loads $first [expr {$first + $limit - 1}]]
    set group_net [lane_place_buffer clock_split_[incr split] $::lane_branch_buffer $net {*}[top_iterm_centre $group]]
    top_move_iterms $group $group_net
  }
}
utl::info FLW 996 "$split buffers to keep clock nets within a fanout of $limit"

# Scan output buffers
# A chain's last flop can drive its scan_out port straight from a net that
# also feeds logic, which leaves the port without a buffer of its own.
set master [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  set iterms [$net getITerms]
  set driver [$net getFirstOutput]
  if {[llength $iterms] == 1 && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # The port keeps its net, whose name Verilog shares with the port; the
  # driver and the other loads move to a new net ahead of the buffer.
  set inst [odb::dbInst_create $block $master port_buffer_[regsub -all {\W} [$port getName] _]]
  set source_net [odb::dbNet_create $block [$inst getName]_source]
  top_move_iterms $iterms $source_net
  [$inst findITerm A] connect $source_net
  [$inst findITerm X] connect $net
  set box [$port getBBox]
  set core [$block getCoreArea]
  set y [expr {[$box yMin] > [$core yMax] ? [$core yMax] - 4000 : [$core yMin] + 400}]
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus PLACED
  incr added
}
utl::info FLW 994 "$added scan outputs got a port buffer"

# Wires round the lanes
set split [top_split_detours $::lane_branch_buffer $::env(TOP_DETOUR_SPACING) $::env(TOP_DETOUR_RATIO)]
utl::info FLW 972 "$split nets that detour round a lane got buffers along their path"

# Cells added so far are placed and their nets routed before the repairs,
# which then read those nets extracted. Parasitics read before such edits
# stop the repairs with EST-0104 (inconsistent parasitics state).
eco_reroute $pins_before [eco_legalize $masters_before]

# Setup and hold
# Buffer removal stops with GRT-0703 in incremental global routing (a removed
# buffer's routed pin has no segment), so the ECO only sizes and adds.
# The APB scan input's hold miss at the fast corner came out 0.3 ns worse
# after routing than the estimate showed, so pclk paths are repaired against
# 0.3 ns more uncertainty than the SDC's, which is put back afterwards.
proc top_repair_timing {} {
  repair_timing -setup -setup_margin 0.05 -match_cell_footprint -skip_buffer_removal -verbose
  set_clock_uncertainty -hold 0.9 [get_clocks pclk]
  repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
  set_clock_uncertainty -hold 0.6 [get_clocks pclk]
}

# Repair rounds on extracted parasitics, until the slack holds. The first
# also mends slew, capacitance and wire length; the gate copies hang on the
# scan-enable nets of their originals, up to 2.5 mm away.
for {set round 1} {$round <= $::env(TOP_ECO_ROUNDS)} {incr round} {
  eco_extract $round
  global_route -start_incremental
  lassign [eco_read_extraction $round] setup hold
  set pins_before [eco_net_pins]
  set masters_before [eco_masters]
  if {$round > 1 && $setup >= 0 && $hold >= $::env(TOP_ECO_HOLD_TARGET) * 1e-9} {
    global_route -end_incremental
    break
  }
  if {$round == 1} {
    repair_design -max_wire_length $::env(TOP_ECO_WIRE_UM) -slew_margin 20 -cap_margin 20 \
      -match_cell_footprint -verbose
  }
  top_repair_timing
  eco_reroute $pins_before [eco_legalize $masters_before]
}

# The checker gives antennanp diodes no credit on Metal2 here (the required
# cumulative ratio stays 200 however many are added; the first ECO added five
# to one net and left it at 398), so a buffer that still fails has its gate
# area raised instead: it becomes a sg13g2_buf_16, whose input has 4.6 times a
# sg13g2_buf_4's gate area, and only its own nets are routed again.
# A lane input that still fails (five at sign-off of afe51e7, ratios 271 to
# 284 on Metal2, against the gate area that grt_pre.tcl leaves it) gets a
# buffer beside its pin, just outside the lane's keep-out: the top's long
# wire then ends at that buffer's gate, and the lane's pin sees only the stub.
proc top_antenna_pins {} {
  set report $::env(REPORTS_DIR)/6_eco_antenna.rpt
  check_antennas -report_file $report
  set handle [open $report]
  set pins {}
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst term master]} {
      set pin [list $inst $term $master]
    } elseif {[string match {*(VIOLATED)*} $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

proc top_lane_input_buffer {name term} {
  set block [ord::get_db_block]
  set lane [$block findInst $name]
  set iterm [$lane findITerm $term]
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster $::env(TOP_ECO_PIN_BUFFER)]
  set box [$lane getBBox]
  set halo [ord::microns_to_dbu $::env(TOP_LANE_HALO)]
  lassign [$iterm getAvgXY] found x y
  set near_top [expr {[$box yMax] - $y < $y - [$box yMin]}]
  set y [expr {$near_top ? [$box yMax] + $halo : [$box yMin] - $halo - [$master getHeight]}]
  insert_buffer -buffer_cell $::env(TOP_ECO_PIN_BUFFER) -net [$net getName] -load_pins [list $name/$term] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name antenna_buffer -net_name antenna_buffer_net
  # insert_buffer appends a number to the names: the new driver of the pin's net
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend ::top_pin_buffers [$buffer getName]
  utl::info FLW 997 "antenna: $name/$term buffered by [$buffer getName] beside its pin"
}

for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  set block [ord::get_db_block]
  set resized {}
  set pins_before [eco_net_pins]
  set ::top_pin_buffers {}
  set failing [top_antenna_pins]
  global_route -start_incremental
  foreach pin $failing {
    lassign $pin name term master
    if {$master eq $::top_lane_cell} {
      top_lane_input_buffer $name $term
    } elseif {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
      set inst [$block findInst $name]
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      lappend resized $inst
      utl::info FLW 998 "antenna: $name/$term resized from $master to sg13g2_buf_16"
    } else {
      utl::warn FLW 999 "antenna: $name/$term ($master) is no buffer and is left to the checker"
    }
  }
  if {$resized eq {} && $::top_pin_buffers eq {}} {
    global_route -end_incremental
    break
  }
  set masters_after {}
  foreach inst [$block getInsts] {
    # a new pin buffer is left out, so that it moves too
    if {[$inst getName] in $::top_pin_buffers} {
      continue
    }
    dict set masters_after [$inst getName] [expr {$inst in $resized ? "" : [[$inst getMaster] getName]}]
  }
  eco_legalize $masters_after
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  # nets that a pin buffer split
  foreach net [$block getNets] {
    set name [$net getName]
    if {(![dict exists $pins_before $name]
         || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {set iterm}]])
        && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::eco_route_args
}
# Same-net Metal2 notches that the router leaves
source $::env(TOP_FLOW_DIR)/notch_patch.tcl

eco_extract final
eco_read_extraction final

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
