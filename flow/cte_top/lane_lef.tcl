# Lane abstract with antenna values at its pins, for the top's own checks

# Antenna areas of the kit's cells, by master and pin
set gate_area {}
set diff_area {}
set handle [open $::env(SC_LEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    set pin ""
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area] && $pin ne ""} {
    # A pin can list one gate on several layers: it counts once.
    set table [expr {$kind eq "GATE" ? "gate_area" : "diff_area"}]
    set key $macro/$pin
    if {![dict exists [set $table] $key] || [dict get [set $table] $key] < $area} {
      dict set $table $key $area
    }
  }
}
close $handle

read_db $::env(TOP_LANE_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Wire area of a net inside the lane, by layer, and its highest routing level
proc lane_net_metal {net} {
  set areas {}
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $areas $top]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr areas [$layer getName] [expr {($length + [$layer getWidth]) * [$layer getWidth]}]
      }
      set previous $point
      set top [expr {max($top, [$layer getRoutingLevel])}]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set top [expr {max($top, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return [list $areas $top]
}

# Antenna lines of each signal pin
# Gate area is every gate input on the port's net. The drivers' and diodes'
# diffusion is given only where the lane joins it to the pin without a layer
# above the pin's own: otherwise the top's lower wires reach the pin before
# the diffusion does, and the diode credit would hide a real violation.
set tech [ord::get_db_tech]
set lines {}
set gates {}
set ratios {}
set diffs_given 0
set diffs_withheld 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pin_level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  set pin_layer [[$tech findRoutingLayer $pin_level] getName]

  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    # The SRAM's view has no antenna values, and before the clock tree the
    # clock pin drives its clock inputs directly; they add no gate area here.
    if {[$master isBlock]} {
      continue
    }
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $gate_area $key] && ![dict exists $diff_area $key]} {
      utl::error FLW 951 "no antenna values for $key on lane pin [$bterm getName]"
    }
    if {[dict exists $gate_area $key]} {
      set gate [expr {$gate + [dict get $gate_area $key]}]
    }
    if {[dict exists $diff_area $key]} {
      set diff [expr {$diff + [dict get $diff_area $key]}]
    }
  }

  lassign [lane_net_metal $net] metal top_level
  set text {}
  foreach layer [lsort [dict keys $metal]] {
    set area [expr {double([dict get $metal $layer]) / $scale / $scale}]
    lappend text [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
  }
  if {$diff > 0 && $top_level <= $pin_level} {
    lappend text [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
    incr diffs_given
  } elseif {$diff > 0} {
    incr diffs_withheld
  }
  if {$gate > 0} {
    lappend text "    ANTENNAMODEL OXIDE1 ;"
    lappend text [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
    lappend gates $gate

    # The lane's own cumulative ratio, layer by layer, which adds to that of
    # the top's wires on the pin. OpenROAD's checker reads neither this nor
    # the partial metal area, so grt_pre.tcl scales the gate area by it.
    set total 0.0
    for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
      set layer [[$tech findRoutingLayer $level] getName]
      if {[dict exists $metal $layer]} {
        set total [expr {$total + double([dict get $metal $layer]) / $scale / $scale}]
      }
      if {$total > 0 && $level >= $pin_level} {
        lappend text [format "    ANTENNAMAXAREACAR %.2f LAYER %s ;" [expr {$total / $gate}] $layer]
      }
    }
    lappend ratios [expr {$total / $gate}]
  }
  dict set lines [$bterm getName] $text
}
utl::info FLW 952 [format "%d pins with gate area %.4f to %.4f um2, the lane's own metal on them %.1f to %.1f times that" \
  [llength $gates] [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates] \
  [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
utl::info FLW 953 "$diffs_given pins with diffusion area, $diffs_withheld left without as the lane joins them above the pin's layer"

# The abstract again, with the lines after each pin's USE
set input [open $::env(TOP_LANE_ABSTRACT)]
set output [open $::env(TOP_LANE_LEF).tmp w]
puts $output "# Generated by flow/cte_top/lane_lef.tcl from $::env(TOP_LANE_ABSTRACT) and $::env(TOP_LANE_ODB)"
set pin ""
set written 0
while {[gets $input line] >= 0} {
  puts $output $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*USE\s} $line] && [dict exists $lines $pin]} {
    foreach text [dict get $lines $pin] {
      puts $output $text
    }
    dict unset lines $pin
    incr written
  }
}
close $input
close $output
if {[dict size $lines]} {
  utl::error FLW 954 "pins missing from the abstract: [dict keys $lines]"
}
file rename -force $::env(TOP_LANE_LEF).tmp $::env(TOP_LANE_LEF)
utl::info FLW 955 "$written pins given antenna values in $::env(TOP_LANE_LEF)"
