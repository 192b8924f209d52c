# Extracted parasitics for the repairs of an ECO on a routed database, for
# the lane's and the top's ECO scripts (sourced after load_design). The caller
# sets ::eco_route_args (detailed_route's options) and ::eco_antenna_rounds.

# Pins of every net, so that a round finds the nets whose pins it changed
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {set iterm}]]
  }
  return $pins
}

proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Only new and resized cells move in legalization; returns the resized ones
proc eco_legalize {masters_before} {
  set held {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      continue
    }
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $resized
}

# Nets whose pins changed or moved lose their wires and are routed again
proc eco_reroute {pins_before resized} {
  set moved {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set moved [[$iterm getNet] getName] 1
      }
    }
  }
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {set iterm}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins || [dict exists $moved $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  utl::info FLW 995 "$rerouted nets to route again"
  global_route -end_incremental
  detailed_route {*}$::eco_route_args

  # Rerouted nets can break antenna rules again
  for {set round 0} {$round < $::eco_antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::eco_route_args
  }
}

# Parasitics for the repairs: the routed wires as extracted, which sign-off's
# match, and placement estimates for the nets that a repair makes or changes.
# Placement estimates alone took every wire for its Manhattan length: the
# top's second ECO met on them and missed by 0.46 ns at sign-off, on two
# wires of 0.5 pF that detour round a lane.
# Each round's wires are extracted at the typical corner, and the slow and
# fast parasitics are that SPEF with its capacitance unit scaled, as sign-off
# scales them. adjust_rc for a second corner in one session scales the
# previous corner's values again (slow came out at 1.12 / 0.88 of nominal).
# extract_parasitics drops the router's patches from every wire it reads
# (7,148 Metal2 min-area errors at sign-off after the first such ECO), so the
# round's database is extracted in a session of its own (eco_extract.tcl).
proc eco_extract {round} {
  set typical $::env(RESULTS_DIR)/eco_round${round}_typ.spef
  set database $::env(RESULTS_DIR)/eco_round${round}.odb
  write_db $database
  set ::env(ECO_ODB) $database
  set ::env(ECO_SPEF) $typical
  exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(COMMON_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $database
  if {![file exists $typical]} {
    utl::error FLW 967 "round $round: no extraction in $typical"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $typical]
    set output [open $::env(RESULTS_DIR)/eco_round${round}_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
      utl::error FLW 969 "no *C_UNIT 1 PF line in $typical"
    }
  }
}

# Read after the incremental global route has started: read before it, the
# repairs stop with EST-0104 (inconsistent parasitics state).
proc eco_read_extraction {round} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_round${round}_$corner.spef
  }
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 971 [format "round %s on extracted parasitics: setup %.3f ns, hold %.3f ns" $round \
                       [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  return [list $setup $hold]
}
