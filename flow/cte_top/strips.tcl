# Units back to their own strip after global placement
# The placer starts every cell at the die centre, where the lanes and channels
# meet, and spreads from there; a large unit then splits between the strips,
# with the lanes in between. Cells of a north unit left in the south strip, and
# of a south unit in the north strip, are mirrored across the die into their
# own strip, so each keeps its place along the strip.

set block [ord::get_db_block]
set die_height [[$block getDieArea] yMax]
set middle [expr {([[[$block findInst u_lane2] getBBox] yMax] + [[[$block findInst u_lane0] getBBox] yMin]) / 2}]
set south_top [expr {[[[$block findInst u_lane2] getBBox] yMin] - [ord::microns_to_dbu $::env(TOP_LANE_HALO)]}]

# A unit is its registers, by name, and the logic in front of them up to other
# registers. The logic in front of an output port belongs to the port's strip.
proc unit_cells {prefixes side middle} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} {
        dict set found $inst 1
        lappend pending $inst
        break
      }
    }
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"
        || ([[$port getBBox] yMin] > $middle) != ($side eq "north")} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && ![[$source getMaster] isBlock] && [$source findITerm CLK] eq "NULL"} {
        dict set found $source 1
        lappend pending $source
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" \
            || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $found $source] \
              || [[$source getMaster] isBlock] || [$source findITerm CLK] ne "NULL"} {
          continue
        }
        dict set found $source 1
        lappend pending $source
      }
    }
  }
  return [dict keys $found]
}

set north [unit_cells $::env(TOP_NORTH_UNITS) north $middle]
set south [unit_cells $::env(TOP_SOUTH_UNITS) south $middle]
set in_south [dict create]
foreach inst $south {
  dict set in_south $inst 1
}

set moved 0
foreach inst $north {
  lassign [$inst getLocation] x y
  if {![dict exists $in_south $inst] && $y < $middle} {
    $inst setLocation $x [expr {$die_height - $y - [[$inst getMaster] getHeight]}]
    incr moved
  }
}
foreach inst $south {
  lassign [$inst getLocation] x y
  if {$y > $middle} {
    set height [[$inst getMaster] getHeight]
    $inst setLocation $x [expr {min($die_height - $y - $height, $south_top - $height)}]
    incr moved
  }
}
utl::info FLW 980 "[llength $north] cells in north units, [llength $south] in south units, $moved mirrored into their strip"

# The mirrored cells land on top of others, so the strips are spread again,
# with the channels still closed
global_placement -incremental -density [place_density_with_lb_addon] -routability_driven \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Nets between the strips
# The lanes block every signal layer, and the global router sent nets with
# pins in both strips straight over them rather than around. Each such net
# gets a buffer in the nearest channel or margin that has room, for its pins
# on the far side from its driver, which takes its wire through there. The
# channel takes fewer than the margins: with 110 nets, their turns at its
# mouth into the north strip overflowed by a track in 22 routing cells.
set core [$block getCoreArea]
set boxes [lmap name {u_lane0 u_lane1} {[$block findInst $name] getBBox}]
lassign $boxes west_lane east_lane
set passages [list \
  [expr {([$core xMin] + [$west_lane xMin]) / 2}] 150 \
  [expr {([$west_lane xMax] + [$east_lane xMin]) / 2}] 70 \
  [expr {([$east_lane xMax] + [$core xMax]) / 2}] 150]
set fed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
    continue
  }
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    set y [[$iterm getBBox] yMin]
    if {[$iterm isOutputSignal]} {
      set driver [expr {$y > $middle}]
      set driver_x [[$iterm getBBox] xMin]
    } else {
      lappend pins [list $iterm [expr {$y > $middle}] [[$iterm getBBox] xMin]]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set far [lmap pin $pins {expr {[lindex $pin 1] != $driver ? $pin : [continue]}}]
  if {[llength $far] == 0} {
    continue
  }
  set centre [expr {($driver_x + [tcl::mathop::+ {*}[lmap pin $far {lindex $pin 2}]]) / (1 + [llength $far])}]
  set best ""
  foreach index {0 1 2} {
    lassign [lrange $passages [expr {2 * $index}] [expr {2 * $index + 1}]] x room
    if {$room > 0 && ($best eq "" || abs($x - $centre) < abs([lindex $passages [expr {2 * $best}]] - $centre))} {
      set best $index
    }
  }
  if {$best eq ""} {
    continue
  }
  lset passages [expr {2 * $best + 1}] [expr {[lindex $passages [expr {2 * $best + 1}]] - 1}]
  set loads [lmap pin $far {sta::find_pin "[[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]"}]
  set which [expr {[llength $loads] > 1 ? [list -net [sta::find_net [$net getName]]] : {}}]
  insert_buffer -buffer_cell sg13g2_buf_4 {*}$which -load_pins $loads \
    -location [list [ord::dbu_to_microns [lindex $passages [expr {2 * $best}]]] [ord::dbu_to_microns $middle]] \
    -buffer_name strip_feed_$fed -net_name strip_feed_$fed
  incr fed
}
utl::info FLW 981 "$fed nets between the strips buffered in a channel or margin"

# Channels and margins open for repeaters
# Every placement blockage clear of the lanes is one of them, so it turns soft.
set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set count 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  set clear 1
  foreach lane $lanes {
    if {[$area xMin] < [$lane xMax] && [$lane xMin] < [$area xMax] \
          && [$area yMin] < [$lane yMax] && [$lane yMin] < [$area yMax]} {
      set clear 0
    }
  }
  if {$clear} {
    $blockage setSoft
    incr count
  }
}
utl::info FLW 979 "$count channel and margin blockages made soft"
