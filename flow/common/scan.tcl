# Scan replacement and chain stitching by location

# Swap every flop for its scan twin and tie the scan enables to one port.
# On IHP scan_replace crashes once the power grid exists, so this runs at
# the floorplan.
proc scan_replace_flops {enable_port} {
  scan_replace

  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    [$inst findITerm SCE] connect $enable_net
    incr count
  }
  utl::info FLW 911 "$count scan flops, enables on $enable_port"
  return $count
}

# Until the chains are stitched, each scan input takes its own flop's output,
# so that every endpoint is timed and no input floats during placement.
proc scan_hold_inputs {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} {
      continue
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    $scan_input connect [$output getNet]
  }
}

# The scan flops on one clock, with their locations
proc scan_flops_of_clock {clock_name} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set clock_pin [get_pins -quiet [$inst getName]/CLK]
    set clocks [get_full_name [get_property $clock_pin clocks]]
    if {$clocks ne $clock_name} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Order flops in a serpentine of horizontal strips, from the north down,
# so that neighbours in a chain are neighbours on the die.
proc scan_serpentine {flops strip_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set strip [expr {-int($y / $strip_height)}]
    set along [expr {$strip % 2 == 0 ? $x : -$x}]
    lappend keyed [list $strip $along $inst]
  }
  # lsort is stable, so the second sort keeps the order along each strip
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

# A chain must not end on a synchronizer's first stage, since the port then
# samples a flop that can go metastable. Such an end swaps with its neighbour.
proc scan_fix_chain_end {chain end_patterns} {
  set last [lindex $chain end]
  foreach pattern $end_patterns {
    if {[string match $pattern [$last getName]] && [llength $chain] > 1} {
      set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
      break
    }
  }
  return $chain
}

# Drive an output port from a net, removing the tie cells and buffers that
# drove it before.
proc scan_drive_port {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}

# Stitch the flops of one clock into chains, one for each port pair.
# Chain k runs from in_ports k to out_ports k.
proc scan_stitch_by_location {clock_name in_ports out_ports {end_patterns {*meta*}}} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set strip_height [expr {4 * [$site getHeight]}]
  set ordered [scan_serpentine [scan_flops_of_clock $clock_name] $strip_height]
  set chain_count [llength $in_ports]
  set total [llength $ordered]
  if {$total < $chain_count} {
    utl::error FLW 912 "only $total scan flops on $clock_name for $chain_count chains"
  }

  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set chain [scan_fix_chain_end [lrange $ordered $first $last] $end_patterns]

    set previous_net [[$block findBTerm [lindex $in_ports $k]] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $previous_net
      set previous_net [[$inst findITerm Q] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous_net
      }
    }
    scan_drive_port [lindex $out_ports $k] $previous_net
    utl::info FLW 913 "chain $k on $clock_name: [llength $chain] flops, [lindex $in_ports $k] to [lindex $out_ports $k]"
  }
}
