# ECO on the routed lane
# Sign-off found output buffers and placement buffers over their capacitance
# and slew limits on long wires to the north edge, and scan ports that meet
# logic with no buffer (the chains were stitched after the ports were
# buffered). Both are mended here on the routed database, and only the nets
# whose pins change are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(COMMON_FLOW_DIR)/eco_rounds.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
# Detailed routing and antenna rounds of eco_reroute (eco_rounds.tcl)
set ::eco_route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -or_seed $::env(OR_SEED) \
                        -droute_end_iter 64 -verbose 1]
set ::eco_antenna_rounds 3

# Only new and resized cells may move (eco_legalize)
set pins_before [eco_net_pins]
remove_fillers
set masters_before [eco_masters]
global_route -start_incremental

# Drive on long wires
# The repair reads estimated parasitics only (extracted ones leave it on
# wire-load models), so it works from placement estimates with margins
# that cover sign-off's extraction at maximum RC.
estimate_parasitics -placement
repair_design -cap_margin 40 -slew_margin 30 -match_cell_footprint -verbose

# The repair misses buffers whose routed wire is far longer than the
# estimate: the smallest buffers on nets that span over 650 um (output
# buffers of mag_data and placement buffers in the corridor) become buf_4.
proc lane_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
    lappend ys [[$bterm getBBox] yMin]
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set stronger [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [lane_net_span $net] > 650.0} {
    $inst swapMaster $stronger
    incr resized
  }
}
utl::info FLW 992 "$resized buffers on long nets resized to sg13g2_buf_4"

# A buffer between each unbuffered scan port and its logic, beside the pin
proc lane_port_buffer {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set box [$port getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 4.0}]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set inst [odb::dbInst_create $block $master port_buffer_[regsub -all {\W} $port_name _]]
  set new_net [odb::dbNet_create $block [$inst getName]_net]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
  } else {
    # The port keeps its net, whose name it shares: moved to the new net,
    # it left an internal net of the port's name, which the netlist joined
    # to the port (a loop through the buffer at scan_out[1] and [3] when
    # those nets gained a second load).
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $new_net
    [$inst findITerm X] connect $net
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
foreach port_name {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
  set net [[$block findBTerm $port_name] getNet]
  set iterms [$net getITerms]
  set first [lindex $iterms 0]
  if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
    lane_port_buffer $port_name
    utl::info FLW 990 "buffer added at $port_name"
  }
}

# A buffer beside each input pin whose net runs far into the lane
# At the top, a lane input's net adds the top's wire to the lane's own, and
# the lane's own part at a far gate was up to a ratio of 301 (in_data[32],
# 98 um from its pin; in_data[65], 112 um, 220), which left the top no
# antenna margin at five pins. A buffer beside the pin leaves the top only a
# stub of the lane's. Nets that span 50 um or less keep their wiring (162
# inputs of the first set's lane spanned more than 40 um, 87 more than 60),
# and inputs with less than 1.2 ns of setup slack (in_valid) keep their
# nets, since the buffer adds its delay.
set pin_span_um 50.0
set pin_slack_ns 1.2
set buffered 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"
      || [regexp {^(clk|rst_n|scan_en|scan_in\[\d+\])$} $name]} {
    continue
  }
  set net [$port getNet]
  if {[llength [$net getITerms]] == 0 || [lane_net_span $net] <= $pin_span_um
      || [get_property [get_ports $name] slack_max] < $pin_slack_ns} {
    continue
  }
  lane_port_buffer $name
  incr buffered
}
utl::info FLW 989 "$buffered inputs buffered beside their pins"

eco_reroute $pins_before [eco_legalize $masters_before]

# Drive on long wires, on extracted parasitics
# The lane rebuilt on the second budget set failed sign-off's electrical
# check at three nets that the repair above, on placement estimates, passed:
# two sg13g2_buf_1 on nets of 648 and 571 um (344 and 333 fF against 300)
# and an o21ai_1 on 344 um (a 2.61 ns edge against 2.51). The routed wires
# are extracted, in a session of their own, and repaired once more.
set pins_before [eco_net_pins]
set masters_before [eco_masters]
eco_extract 1
global_route -start_incremental
eco_read_extraction 1
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose

# Setup on the extracted wires
# With the spare cells in the band, the control's ready path from ctl_frames
# came out 0.114 ns short at the end of this ECO, through an o21ai_1 on a
# 67 fF net that placement had estimated shorter. This step and the two
# below that test SPARES belong to the rebuild with spares; without them
# release 1.0 rebuilds as it was signed off.
if {$::env(SPARES)} {
  repair_timing -setup -setup_margin 0.05 -match_cell_footprint -skip_buffer_removal -verbose
}

# Nets still over a slew or capacitance limit after that repair: in a trial
# of this step an o21ai_1 (no stronger twin) on 344 um and a flop driving
# an SRAM's A_DIN over a long wire were left. A sg13g2_buf_4 beside the
# driver takes all the net's loads.
proc lane_limit_nets {} {
  set report $::env(REPORTS_DIR)/6_eco_limits.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $handle
  return $nets
}
proc lane_buffer_at_driver {name prefix} {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || $loads eq {}} {
    utl::warn FLW 987 "$name has no single driving pin: left to sign-off"
    return 0
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins [lmap load $loads {get_full_name $load}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${prefix}_buffer -net_name ${prefix}_buffer_net
  utl::info FLW 988 "$name: a buffer beside [get_full_name $driver] drives its [llength $loads] loads"
  return 1
}

# Paths left within the repair's margin: a buffer beside each weak driver on
# them, one whose output edge is over 0.5 ns. The o21ai_1 of the control's
# ready path has no stronger twin, and the repair found no buffering for its
# net (RSZ-0075), which the rerouting then left 0.064 ns short.
proc lane_weak_drivers {} {
  set nets {}
  foreach path [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 20 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] > 0
          && [get_property $pin slew_max] > 0.5} {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}
if {$::env(SPARES)} {
  set weak 0
  foreach name [lane_weak_drivers] {
    incr weak [lane_buffer_at_driver $name setup]
  }
  utl::info FLW 985 "$weak weak drivers on setup misses buffered"
}

set limited 0
foreach name [lane_limit_nets] {
  incr limited [lane_buffer_at_driver $name limit]
}
utl::info FLW 986 "$limited nets over a limit buffered at their drivers"
eco_reroute $pins_before [eco_legalize $masters_before]

# Diodes at SRAM inputs
# The router's antenna check leaves out the SRAM's own metal at its pins
# (ANTENNAPARTIALMETALAREA), which adds about 70 to the ratio. Three read
# address pins read 263.9, 233.1 and 224.5 in a deck that credits only diodes
# of 0.16 um2 or more, while the check passed them.
if {$::env(SPARES)} {
  source $::env(LANE_FLOW_DIR)/antenna_strict.tcl
  antenna_strict_repair [antenna_strict_pins 200 5]
  if {[antenna_strict_pins 200 5] ne {}} {
    utl::warn FLW 946 "macro inputs left within 5% of the strict antenna limit"
  }
}
eco_extract final
eco_read_extraction final

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
