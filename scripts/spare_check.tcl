# Every planned spare in a final database: placed in its region, inputs on a
# tie cell beside it, outputs unloaded, flops on the clock tree, and every
# logic cell of the region within the plan's distance of a group

source $::env(COMMON_FLOW_DIR)/spares.tcl

set level $::env(SPARE_LEVEL)
foreach name {SPARE_DB SPARE_PLAN} {
  if {![file exists $::env($name)]} {
    puts "SPARE-CHECK FAIL: $level: $name $::env($name) does not exist"
    exit 1
  }
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A deliberately damaged database for the check's own test
if {[info exists ::env(SPARE_MUTATE)] && $::env(SPARE_MUTATE) ne ""} {
  source $::env(SPARE_MUTATE)
}

# A tie within 25 um (x plus y, centre to centre) of its spare after legalization
set tie_distance [expr {25 * $micron}]
set failures {}
proc fail {text} {
  lappend ::failures $text
}

# Clock pins reach the clock port through buffers, inverters, delay cells and clock gates
proc reaches_clock_port {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port && [$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123]|lgcp|slgcp)_} [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set planned 0
set farthest_all 0
foreach region [spare_plan $::env(SPARE_PLAN)] {
  lassign $region name x0 y0 x1 y1 groups distance
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {int(round($value * $micron))}}] bx0 by0 bx1 by1
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    set sum_x 0
    set sum_y 0
    set found 0
    foreach {cell master_name inputs} $spare_group_cells {
      incr planned
      set inst_name [spare_name $name $group $cell]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        fail "$inst_name is missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $master_name} {
        fail "$inst_name is [[$inst getMaster] getName], planned $master_name"
      }
      if {![$inst isPlaced]} {
        fail "$inst_name is not placed"
      }
      set box [$inst getBBox]
      if {[$box xMin] < $bx0 || [$box yMin] < $by0 || [$box xMax] > $bx1 || [$box yMax] > $by1} {
        fail [format "%s at (%.2f, %.2f) is outside region %s" $inst_name \
          [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] $name]
      }
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr found

      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          if {$net eq "NULL"} {
            fail "$inst_name/$pin has no supply"
          }
          continue
        }
        if {[lsearch -exact $inputs $pin] >= 0} {
          # Tied input: the net holds a spare tie cell and spare inputs only
          if {$net eq "NULL"} {
            fail "$inst_name/$pin is not connected"
            continue
          }
          set ties {}
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other isOutputSignal]} {
              if {[regexp {^sg13g2_tie(lo|hi)$} [[$other_inst getMaster] getName]] \
                  && [string match spare* [$other_inst getName]]} {
                lappend ties $other_inst
              } else {
                fail "$inst_name/$pin is driven by [$other_inst getName], not a spare tie cell"
              }
            } elseif {![string match spare* [$other_inst getName]]} {
              fail "$inst_name/$pin shares its tie with [$other_inst getName]"
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            fail "$inst_name/$pin is tied to a port"
          }
          if {[llength $ties] != 1} {
            fail "$inst_name/$pin has [llength $ties] tie cells"
            continue
          }
          lassign [centre [lindex $ties 0]] tie_x tie_y
          if {abs($tie_x - $x) + abs($tie_y - $y) > $tie_distance} {
            fail "$inst_name/$pin is tied by [[lindex $ties 0] getName] more than 25 um away"
          }
        } elseif {$pin eq "CLK"} {
          if {$net eq "NULL" || ![reaches_clock_port $net clk]} {
            fail "$inst_name/CLK does not reach the clk port through the clock tree"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            fail "$inst_name/$pin drives a load"
          }
        } else {
          fail "$inst_name/$pin is neither planned as tied nor a clock"
        }
      }
    }
    if {$found > 0} {
      lappend centres [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
    }
  }

  # Every logic cell of the region within the plan's distance of a group
  set farthest 0
  set cells 0
  foreach point [spare_logic_points $bx0 $by0 $bx1 $by1] {
    lassign $point x y
    set nearest {}
    foreach group_centre $centres {
      lassign $group_centre group_x group_y
      set gap [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$nearest eq {} || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest eq {}} {
      break
    }
    set farthest [expr {max($farthest, $nearest)}]
    incr cells
  }
  set farthest_um [expr {$farthest / double($micron)}]
  if {$cells == 0} {
    fail "region $name: no logic cell or no group to measure"
  } elseif {$farthest_um > $distance} {
    fail [format "region %s: a logic cell is %.1f um from the nearest group, over %s um" $name $farthest_um $distance]
  }
  puts [format "region %s: %d groups, %d logic cells, farthest %.1f um from a group (limit %s um)" \
    $name [llength $centres] $cells $farthest_um $distance]
}

# No spare beyond the plan
set extra 0
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] && ![regexp {_tie$} [$inst getName]]} {
    incr extra
  }
}
if {$extra != $planned} {
  fail "the database holds $extra spare cells, the plan $planned"
}

foreach text $failures {
  puts "  $text"
}
if {$failures ne {}} {
  puts "SPARE-CHECK FAIL: $level: [llength $failures] problems in $planned planned spares"
  exit 1
}
puts "SPARE-CHECK PASS: $level: $planned spares, each with its tie cells, in [llength [spare_plan $::env(SPARE_PLAN)]] regions"
