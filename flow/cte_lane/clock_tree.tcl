# Lane clock tree: names and queries for the tree hooks and reports

# clock arrival procedures, as the SDC uses them
source /opt/signoff/sdc.tcl

set ::lane_clock_port clk
set ::lane_clock_gate_cell sg13g2_slgcp_1
set ::lane_branch_buffer sg13g2_buf_8
set ::lane_sram_leaf_buffer sg13g2_buf_16
set ::lane_trunk clock_trunk
set ::lane_free_branch free_clock
set ::lane_sram_branch sram_clock
set ::lane_delay_tolerance 0.02
set ::lane_clock_slew_limit 0.12

# net of the clock port
proc lane_clock_root_net {} {
  return [[[ord::get_db_block] findBTerm $::lane_clock_port] getNet]
}

# SRAM instances
proc lane_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  return $srams
}

# Clock pins of the SRAMs: the pins that the clock reaches
proc lane_sram_clock_pins {} {
  set pins {}
  foreach sram [lane_srams] {
    foreach pin [get_pins -of_objects [get_cells [$sram getName]]] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Every SRAM input that switches in operation: the pins on signal nets with
# a driver, the clocks aside
proc lane_sram_data_pins {} {
  set pins {}
  foreach sram [lane_srams] {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lappend pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The clock gates of the lane, by their cell
proc lane_clock_gates {} {
  return [get_cells -filter "ref_name == $::lane_clock_gate_cell"]
}

# Register clock pins straight on the root net: the free flops
proc lane_free_clock_pins {} {
  set pins {}
  foreach iterm [[lane_clock_root_net] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$master isBlock] || [$master getName] eq $::lane_clock_gate_cell} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# Mean location of some pins' instances, in microns
proc lane_pin_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] \
            [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Clock arrival at one clock pin at one corner, midway between early and
# late, in ns; empty where the clock does not arrive
proc lane_clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals $::lane_clock_port $corner]} {
    return {}
  }
  return [expr {[dict get $arrivals $::lane_clock_port $corner] * 1e9}]
}

# Clock arrival at one pin at the slow corner, with the timing up to date
proc lane_entry_arrival {pin} {
  sta::worst_slack_cmd max
  return [lane_clock_arrival $pin slow]
}

# Earliest and latest arrival over some clock pins at one corner
proc lane_arrival_range {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time [lane_clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Clock pins of every flop in the lane
proc lane_flop_clock_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A buffer of the clock structure at a given place, driving a new net of
# the same name with _net added (Verilog keeps cells and wires apart)
proc lane_place_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    switch -- [$mterm getIoType] {
      INPUT { [$inst findITerm [$mterm getName]] connect $input_net }
      OUTPUT { [$inst findITerm [$mterm getName]] connect $output_net }
    }
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Move the instances' pins of some STA pins to a net
proc lane_move_pins {pins net} {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

# Flop branches: each entry pin (a clock gate's clock, the free branch
# buffer's input) with the register clock pins behind it
proc lane_branches {} {
  set block [ord::get_db_block]
  set entries [get_pins -of_objects [lane_clock_gates] -filter "direction == input && lib_pin_name == CLK"]
  lappend entries [get_pins $::lane_free_branch/A]
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] $pin
  }
  set branches {}
  foreach entry $entries {
    set sinks {}
    set entry_iterm [sta::sta_to_db_pin $entry]
    set nets [list [[[$entry_iterm getInst] findITerm [lane_output_name $entry_iterm]] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[dict exists $registers $iterm]} {
          lappend sinks [dict get $registers $iterm]
          continue
        }
        # clock buffers and delay cells: one input, one output
        set inst [$iterm getInst]
        set output [$inst findITerm [lane_output_name $iterm]]
        if {[llength [$inst getITerms]] <= 4 && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    dict set branches [get_full_name $entry] $sinks
  }
  return $branches
}

# Output pin name of a one-output cell
proc lane_output_name {iterm} {
  foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  return ""
}

# Delay cells at the slow corner, ns; each figure starts as a guess on the
# long side and is replaced by what the cell added once it has been used
set ::lane_delay_cells {
  sg13g2_dlygate4sd3_1 0.55
  sg13g2_dlygate4sd2_1 0.40
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_4 0.12
  sg13g2_buf_2 0.10
}

# The longest delay cell that fits in a gap, or none
proc lane_delay_cell {gap} {
  foreach {cell delay} [lsort -stride 2 -index 1 -real -decreasing $::lane_delay_cells] {
    if {$delay <= $gap + $::lane_delay_tolerance} {
      return $cell
    }
  }
  return ""
}

# Hold slack at every switching SRAM input at some corners, one line a pin,
# then the worst of each SRAM's pin group
proc lane_report_sram_hold {file_name title {corners {slow fast}}} {
  set pins [lane_sram_data_pins]
  set slacks {}
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -to $pins -scenes $corner \
                        -group_path_count [llength $pins] -endpoint_path_count 1] {
      dict set slacks [get_full_name [$path_end pin]] $corner [expr {[$path_end slack] * 1e9}]
    }
  }
  set out [open $file_name w]
  puts $out "Hold slack at the switching SRAM inputs, $title (ns)"
  puts $out [format "%-50s %s" pin [join [lmap corner $corners {format %8s $corner}] " "]]
  set groups {}
  foreach pin $pins {
    set name [get_full_name $pin]
    regsub {\[\d+\]$} $name {} group
    set values {}
    foreach corner $corners {
      set value [dict get $slacks $name $corner]
      lappend values [format %8.3f $value]
      if {![dict exists $groups $group $corner] || $value < [dict get $groups $group $corner]} {
        dict set groups $group $corner $value
      }
    }
    puts $out [format "%-50s %s" $name [join $values " "]]
  }
  puts $out "\nWorst of each group"
  set worst {}
  dict for {group values} $groups {
    puts $out [format "%-50s %s" $group [join [lmap corner $corners {format %8.3f [dict get $values $corner]}] " "]]
    foreach corner $corners {
      if {![dict exists $worst $corner] || [dict get $values $corner] < [dict get $worst $corner]} {
        dict set worst $corner [dict get $values $corner]
      }
    }
  }
  set summary [join [lmap corner $corners {format "%.3f ns at %s" [dict get $worst $corner] $corner}] ", "]
  puts $out "\n[llength $pins] pins, worst $summary"
  close $out
  utl::info FLW 978 "SRAM input hold $title: worst $summary, [llength $pins] pins"
}
