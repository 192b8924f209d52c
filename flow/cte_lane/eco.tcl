# ECO on the routed lane
# Sign-off found output buffers and placement buffers over their capacitance
# and slew limits on long wires to the north edge, and scan ports that meet
# logic with no buffer (the chains were stitched after the ports were
# buffered). Both are mended here on the routed database, and only the nets
# whose pins change are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {set iterm}]]
}

# Only new and resized cells may move
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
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
set ::lane_resized {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [lane_net_span $net] > 650.0} {
    $inst swapMaster $stronger
    $inst setPlacementStatus PLACED
    lappend ::lane_resized $inst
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
    $port disconnect
    $port connect $new_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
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

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set moved {}
foreach inst $::lane_resized {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set moved [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {set iterm}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins || [dict exists $moved $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 991 "$rerouted nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -or_seed $::env(OR_SEED) \
                  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break antenna rules again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
