# Floorplan and scan targets, held against the placed lane and top and their flow settings
# Run from the project root: openroad -no_splash -exit scripts/check_floorplan.tcl
# Each input can be pointed elsewhere: LANE_FLOORPLAN_ODB, LANE_PLACED_ODB, TOP_PLACED_ODB,
# LANE_CONFIG, TOP_CONFIG. Exit status 1 when a target is missed or an input can't be read.

proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set lane_floorplan_file [input LANE_FLOORPLAN_ODB build/cte_lane/results/2_floorplan.odb]
set lane_placed_file [input LANE_PLACED_ODB build/cte_lane/results/3_place.odb]
set top_placed_file [input TOP_PLACED_ODB build/cte_top/results/3_place.odb]
set lane_config [input LANE_CONFIG flow/cte_lane/config.mk]
set top_config [input TOP_CONFIG flow/cte_top/config.mk]

set ::failures 0
set ::checks 0
proc report {item met detail} {
  incr ::checks
  if {!$met} {
    incr ::failures
  }
  puts "check_floorplan: [expr {$met ? "PASS" : "FAIL"}] $item: $detail"
}

# A value from a config.mk, as 'export NAME = value'
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $text -> value]} {
    error "$file sets no $name"
  }
  return $value
}

proc open_block {file} {
  if {![file exists $file]} {
    error "no database at $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Boxes as {x0 y0 x1 y1} in database units
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grown {box margin} {
  lassign [corners $box] x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The scan sinks a net reaches through buffers: scan inputs of flops and
# lanes, and scan output ports
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend sinks $iterm
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Follow one chain from a scan input port. Returns {end flops}, where end is
# the output port or lane pin where it stops, or an error text.
proc trace_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  while {$net ne "NULL" && [llength $flops] <= 100000} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      return [list "[llength $sinks] scan sinks after [llength $flops] flops" $flops]
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      return [list [$sink getName] $flops]
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list "[$inst getName]/[[$sink getMTerm] getName]" $flops]
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  return [list "open after [llength $flops] flops" $flops]
}

# Scan flops of the design; spare flops (instance names spare_*) stay out of
# the chains by design (design plan, section Spare cells), and are counted apart
proc scan_flops {block {spares 0}} {
  return [lmap inst [$block getInsts] {
    expr {[$inst findITerm SCD] ne "NULL" && [string match spare_* [$inst getName]] == $spares ? $inst : [continue]}
  }]
}

# A synchronizer's first stage: its data input comes straight from a flop on another clock
proc first_stage {inst} {
  if {[string match *meta* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if {[$pin isOutputSignal] && [$driver findITerm CLK] ne "NULL" && [$driver findITerm D] ne "NULL"} {
      return [expr {[clock_port [$driver findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
    }
  }
  return 0
}

# Chains from the given ports, each to its own output, each on one clock
proc check_chains {level block ins outs clocks} {
  set chained {}
  set faults {}
  foreach in $ins out $outs clock $clocks {
    lassign [trace_chain $block $in] end flops
    set seen [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
    if {$end ne $out} {
      lappend faults "$in ends at $end, not $out"
    } elseif {$seen ne $clock} {
      lappend faults "$in has flops on [join $seen {, }], not $clock alone"
    } elseif {[llength $flops] > 0 && [first_stage [lindex $flops end]]} {
      lappend faults "$in ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    lappend chained {*}$flops
  }
  set total [llength [scan_flops $block]]
  set unique [llength [lsort -unique $chained]]
  set spares [scan_flops $block 1]
  set stitched [llength [lmap flop $spares {expr {$flop in $chained ? $flop : [continue]}}]]
  if {$stitched > 0} {
    lappend faults "$stitched spare flops in the chains"
  }
  if {$unique != $total + $stitched || [llength $chained] != $total + $stitched} {
    lappend faults "$unique of $total scan flops in the chains, [llength $chained] places"
  }
  set apart [expr {[llength $spares] ? ", [llength $spares] spare flops outside them" : ""}]
  report "$level scan chains" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "[llength $ins] chains, $total flops, one clock each$apart"}]
}

# Supply straps by layer, and whether any lies over one of the boxes
proc grid_layers {block} {
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        # pads of via stacks are not straps
        if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 20000} {
          dict incr layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  return [lsort [dict keys $layers]]
}

# Standard cells that overlap a box grown by a keep-out
proc cells_within {block box margin} {
  set count 0
  lassign [grown $box $margin] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr count
    }
  }
  return $count
}

# Keep-out of a macro: its own halo, or placement blockages that cover the ring around it
proc keep_out {block inst margin} {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    return [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $margin}]
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0 \
          && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

proc edge {boxes name side} {
  return [[dict get $boxes $name] $side]
}

proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return none
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc check_all {} {
  global lane_floorplan_file lane_placed_file top_placed_file lane_config top_config

  # Lane, starting utilization: cells after scan replacement over the core
  # less the SRAMs and the parts of their 10 um halos inside it
  set block [open_block $lane_floorplan_file]
  set core [$block getCoreArea]
  set cells 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
      continue
    }
    set blocked [expr {$blocked + [overlap_area [grown [$inst getBBox] 10000] [corners $core]]}]
  }
  set placeable [expr {double([$core dx]) * [$core dy] - $blocked}]
  set utilization [expr {100.0 * $cells / $placeable}]
  report "lane starting utilization" [expr {abs($utilization - 53.0) <= 1.5}] \
    [format "%.1f%% (53 +-1.5), %.0f um2 of cells in %.0f um2 placeable" \
       $utilization [expr {$cells / 1e6}] [expr {$placeable / 1e6}]]

  # Lane, placed
  set block [open_block $lane_placed_file]
  set die [$block getDieArea]
  set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
  report "lane aspect" [expr {$aspect <= 2.0}] \
    [format "%.2f x %.2f um, %.2f:1 (at most 2:1)" [um [$die dx]] [um [$die dy]] $aspect]

  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach sram $srams {
    set box [$sram getBBox]
    set wanted [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "R0" : "MX"}]
    if {[$sram getOrient] ne $wanted} {
      lappend faults "[$sram getName] is [$sram getOrient], not $wanted"
    }
  }
  report "lane SRAM orientation" [expr {[llength $srams] == 4 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "[llength $srams] SRAMs, upper pair R0, lower pair MX"}]

  set faults {}
  foreach sram $srams {
    set inside [cells_within $block [$sram getBBox] 10000]
    if {![keep_out $block $sram 10000] || $inside > 0} {
      lappend faults "[$sram getName]: keep-out [expr {[keep_out $block $sram 10000] ? "present" : "missing"}], $inside cells within 10 um"
    }
  }
  report "lane SRAM keep-outs" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "10 um around every SRAM, no cell inside"}]

  set faults {}
  foreach bterm [$block getBTerms] {
    set edge [pin_edge $block $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {[pin_layers $bterm] ne "TopMetal1"} {
        lappend faults "[$bterm getName] on [pin_layers $bterm]"
      }
    } elseif {$edge ne "north"} {
      lappend faults "[$bterm getName] $edge"
    }
  }
  report "lane pin sides" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "not on the north edge: [join [lrange $faults 0 4] {, }]" : "every signal pin north, supplies on TopMetal1"}]

  check_chains lane $block {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {clk clk clk clk}

  set layers [grid_layers $block]
  report "lane grid layers" [expr {"Metal5" in $layers && "TopMetal1" in $layers \
                                   && [llength [lsearch -all -inline -not -regexp $layers {^(Metal1|Metal5|TopMetal1)$}]] == 0}] \
    "supply straps on [join $layers {, }] (grid on Metal5 and TopMetal1)"
  set top_layer [setting $lane_config MAX_ROUTING_LAYER]
  report "lane routing layers" [expr {$top_layer eq "Metal5"}] "MAX_ROUTING_LAYER $top_layer"

  # Top, placed
  set block [open_block $top_placed_file]
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  report "top aspect" [expr {abs($aspect / 1.3 - 1) <= 0.01}] \
    [format "%.2f x %.2f um, %.3f:1 (1.3 within 1%%)" [um [$die dx]] [um [$die dy]] $aspect]

  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cte_lane"} {
      dict set lanes [$inst getName] $inst
    }
  }
  if {[lsort [dict keys $lanes]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    report "top lanes" 0 "found [lsort [dict keys $lanes]], not u_lane0 to u_lane3"
    return
  }
  set box {}
  dict for {name inst} $lanes {
    dict set box $name [$inst getBBox]
  }

  set faults {}
  foreach {name wanted} {u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX} {
    if {[[dict get $lanes $name] getOrient] ne $wanted} {
      lappend faults "$name is [[dict get $lanes $name] getOrient], not $wanted"
    }
  }
  if {[edge $box u_lane0 xMin] >= [edge $box u_lane1 xMin] || [edge $box u_lane0 yMin] <= [edge $box u_lane2 yMin]} {
    lappend faults "u_lane0 is not the north-west lane"
  }
  report "top lane orientation" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "u_lane0 and u_lane1 R0 north, u_lane2 and u_lane3 MX south"}]

  set channels [list \
    [expr {[edge $box u_lane1 xMin] - [edge $box u_lane0 xMax]}] \
    [expr {[edge $box u_lane3 xMin] - [edge $box u_lane2 xMax]}] \
    [expr {[edge $box u_lane0 yMin] - [edge $box u_lane2 yMax]}] \
    [expr {[edge $box u_lane1 yMin] - [edge $box u_lane3 yMax]}]]
  set aligned [expr {[edge $box u_lane0 xMin] == [edge $box u_lane2 xMin] \
                       && [edge $box u_lane1 xMin] == [edge $box u_lane3 xMin] \
                       && [edge $box u_lane0 yMin] == [edge $box u_lane1 yMin] \
                       && [edge $box u_lane2 yMin] == [edge $box u_lane3 yMin]}]
  set widths [lmap width $channels {format %.2f [um $width]}]
  report "top channels" [expr {$aligned && [tcl::mathfunc::max {*}$channels] <= 50000 \
                                 && [tcl::mathfunc::min {*}$channels] > 0}] \
    "widths [join $widths {, }] um (at most 50), lanes [expr {$aligned ? "aligned" : "not aligned"}]"

  set north_strip [setting $top_config TOP_NORTH_STRIP_HEIGHT]
  set south_strip [setting $top_config TOP_SOUTH_STRIP_HEIGHT]
  set north [um [expr {[$die yMax] - max([edge $box u_lane0 yMax], [edge $box u_lane1 yMax])}]]
  set south [um [expr {min([edge $box u_lane2 yMin], [edge $box u_lane3 yMin]) - [$die yMin]}]]
  report "top strips" [expr {abs($north - $north_strip) <= 0.5 && abs($south - $south_strip) <= 0.5}] \
    [format "north %.2f um, south %.2f um (settings %s and %s)" $north $south $north_strip $south_strip]

  set halo [expr {round([setting $top_config TOP_LANE_HALO] * 1000)}]
  set faults {}
  dict for {name inst} $lanes {
    set inside [cells_within $block [$inst getBBox] $halo]
    if {![keep_out $block $inst $halo] || $inside > 0} {
      lappend faults "$name: keep-out [expr {[keep_out $block $inst $halo] ? "present" : "missing"}], $inside cells within [um $halo] um"
    }
  }
  report "top lane keep-outs" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "[um $halo] um around every lane, no cell inside"}]

  # Top pins: the edge of each group, and the strip of each lane's east bits
  set north_dbu [expr {round($north_strip * 1000)}]
  set south_dbu [expr {round($south_strip * 1000)}]
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [pin_edge $block $bterm]
    set wanted ""
    switch -glob -- $name {
      rfft_* { set wanted west }
      col_* - bin_* { set wanted east }
      det_* - apb_* { set wanted north }
      clk - rst_n - pclk - presetn - scan_* - test_mode { set wanted south }
    }
    if {$edge ne $wanted} {
      lappend faults "$name $edge, not [expr {$wanted eq "" ? "specified" : $wanted}]"
      continue
    }
    if {$wanted eq "east"} {
      if {[lsearch -all -inline -not -regexp [pin_layers $bterm] {^(Metal3|Metal5)$}] ne ""} {
        lappend faults "$name on [pin_layers $bterm]"
      }
      set lane 0
      if {[regexp {^col_data\[(\d+)\]$} $name -> bit]} {
        set lane [expr {$bit / 128}]
      } elseif {[regexp {^bin_data\[(\d+)\]$} $name -> bit]} {
        set lane [expr {$bit / 160}]
      }
      set pin [$bterm getBBox]
      set in_north [expr {[$pin yMin] >= [$die yMax] - $north_dbu}]
      set in_south [expr {[$pin yMax] <= [$die yMin] + $south_dbu}]
      if {($lane < 2 && !$in_north) || ($lane >= 2 && !$in_south)} {
        lappend faults "$name outside its lane's strip"
      }
    }
  }
  report "top pin sides" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "pins off their edge ([llength $faults]): [join [lrange $faults 0 4] {, }]" : "[llength [$block getBTerms]] pins on their edges, east bits on their strip's stretch"}]

  # Top scan: the top's own chains, then each lane's four straight to its pins
  check_chains top $block {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]} \
    {scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]} {clk clk clk clk pclk}
  set faults {}
  for {set lane 0} {$lane < 4} {incr lane} {
    for {set k 0} {$k < 4} {incr k} {
      set bit [expr {4 * $lane + $k}]
      lassign [trace_chain $block "scan_in\[$bit\]"] end flops
      if {$end ne "u_lane$lane/scan_in\[$k\]" || [llength $flops] > 0} {
        lappend faults "scan_in\[$bit\] reaches $end"
      }
      set net [[[dict get $lanes u_lane$lane] findITerm "scan_out\[$k\]"] getNet]
      set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net]}]
      if {[llength $sinks] != 1 || [[lindex $sinks 0] getName] ne "scan_out\[$bit\]"} {
        lappend faults "u_lane$lane/scan_out\[$k\] does not reach scan_out\[$bit\] alone"
      }
    }
  }
  report "top lane chains" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] {; }] : "16 lane chains straight to their ports"}]

  set layers [grid_layers $block]
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        dict for {name inst} $lanes {
          if {[overlap_area [corners $wire] [corners [$inst getBBox]]] > 0} {
            incr over
          }
        }
      }
    }
  }
  report "top grid layers" [expr {"TopMetal1" in $layers && "TopMetal2" in $layers && $over == 0 \
                                  && [llength [lsearch -all -inline -not -regexp $layers {^(Metal1|TopMetal1|TopMetal2)$}]] == 0}] \
    "supply straps on [join $layers {, }], $over TopMetal1 straps over a lane (grid on TopMetal1 and TopMetal2)"
  set top_layer [setting $top_config MAX_ROUTING_LAYER]
  report "top routing layers" [expr {$top_layer eq "Metal5"}] "MAX_ROUTING_LAYER $top_layer"
}

if {[catch {check_all} message]} {
  report "inputs" 0 $message
}
puts "check_floorplan: $::failures of $::checks checks failed"
exit [expr {$::failures > 0}]
