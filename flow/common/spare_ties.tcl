# Spare tie cells back beside their spares
# Detailed placement moved some ties up to 41 um from their spares in the top's
# crowded north strip. Each tie farther than limit_um goes to the free site
# nearest its spare within reach_um. Where there is none, it takes the place
# of the nearest ordinary tie cell within reach (else of the nearest logic
# cell off the clock tree at least as wide), which goes to the caller's
# legalization: a constant's wire may be long, and logic is timed again. Only a tie with
# neither is put at its spare's east edge and legalized by the caller. (Left
# to legalization, two ties of the second top with spares ended 26 and 33 um
# away, where no site within 20 um was free.) Moved cells' nets lose their
# wires, so that the caller's routing takes them from there. Returns the cells
# for the caller's legalization; the others stand on free sites.

# Occupied intervals {x0 x1} of each row, by the row's y, with fillers removed;
# a macro's halo counts as occupied
proc spare_row_use {} {
  set block [ord::get_db_block]
  set use {}
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set base ""
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    dict set use $row_y {}
    set base [expr {$base eq "" ? $row_y : min($base, $row_y)}]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign $box x0 y0 x1 y1
      set box [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                 [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    lappend boxes $box
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(double($y0 - $base) / $row_height))}]
    set last [expr {int(ceil(double($y1 - $base) / $row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set row_y [expr {$base + $index * $row_height}]
      if {[dict exists $use $row_y] && $y0 < $row_y + $row_height && $y1 > $row_y} {
        dict lappend use $row_y [list $x0 $x1]
      }
    }
  }
  return $use
}

# The free x nearest want_x for a cell of some width in one row, on the row's
# sites, or "" where the row has none
proc spare_free_x {row intervals width want_x} {
  set site_width [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set best ""
  set gap_start $row_x
  foreach interval [concat [lsort -integer -index 0 $intervals] [list [list $row_end $row_end]]] {
    lassign $interval x0 x1
    set gap_end [expr {min($x0, $row_end)}]
    # sites wholly inside the gap
    set first [expr {$row_x + (($gap_start - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set last [expr {$row_x + (($gap_end - $width - $row_x) / $site_width) * $site_width}]
    if {$last >= $first} {
      set x [expr {$row_x + (($want_x - $row_x) / $site_width) * $site_width}]
      set x [expr {max($first, min($x, $last))}]
      if {$best eq "" || abs($x - $want_x) < abs($best - $want_x)} {
        set best $x
      }
    }
    set gap_start [expr {max($gap_start, $x1)}]
  }
  return $best
}

proc spare_ties_home {limit_um reach_um} {
  set block [ord::get_db_block]
  set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set use ""
  set rows {}
  foreach row [$block getRows] {
    dict lappend rows [lindex [$row getOrigin] 1] $row
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set placed 0
  set swapped 0
  set ordinary ""
  set left {}
  foreach tie [$block getInsts] {
    if {![regexp {^(spare_.*)_tie$} [$tie getName] -> spare_name]} {
      continue
    }
    set spare [$block findInst $spare_name]
    if {$spare eq "NULL"} {
      continue
    }
    set spare_box [$spare getBBox]
    set tie_box [$tie getBBox]
    set spare_x [expr {([$spare_box xMin] + [$spare_box xMax]) / 2.0}]
    set spare_y [expr {([$spare_box yMin] + [$spare_box yMax]) / 2.0}]
    set gap [expr {abs($spare_x - ([$tie_box xMin] + [$tie_box xMax]) / 2.0)
                 + abs($spare_y - ([$tie_box yMin] + [$tie_box yMax]) / 2.0)}]
    if {$gap <= $limit} {
      continue
    }
    if {$use eq ""} {
      set use [spare_row_use]
    }
    # The tie's own place is free once it moves
    set tie_y [$tie_box yMin]
    if {[dict exists $use $tie_y]} {
      set own [list [$tie_box xMin] [$tie_box xMax]]
      set index [lsearch -exact [dict get $use $tie_y] $own]
      if {$index >= 0} {
        dict set use $tie_y [lreplace [dict get $use $tie_y] $index $index]
      }
    }
    set width [[$tie getMaster] getWidth]
    set best ""
    set span [expr {int($reach / $row_height)}]
    for {set offset -$span} {$offset <= $span} {incr offset} {
      set row_y [expr {[$spare_box yMin] + $offset * $row_height}]
      if {![dict exists $rows $row_y]} {
        continue
      }
      foreach row [dict get $rows $row_y] {
        set x [spare_free_x $row [dict get $use $row_y] $width [expr {int($spare_x - $width / 2.0)}]]
        if {$x eq ""} {
          continue
        }
        set distance [expr {abs($spare_x - ($x + $width / 2.0)) + abs($spare_y - ($row_y + $row_height / 2.0))}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $row]
        }
      }
    }
    if {$best ne ""} {
      lassign $best distance x row
      set row_y [lindex [$row getOrigin] 1]
      $tie setOrient [$row getOrient]
      $tie setLocation $x $row_y
      dict lappend use $row_y [list $x [expr {$x + $width}]]
      incr placed
    } else {
      # No free site: the nearest ordinary tie cell within reach, or else the
      # nearest logic cell at least as wide, gives up its place and
      # goes to the caller's legalization; a constant's wire can be long, and
      # the caller's repair rounds time the moved logic
      if {$ordinary eq ""} {
        set ordinary [spare_ordinary_ties [$tie getMaster]]
      }
      set swap ""
      dict for {name centre} $ordinary {
        lassign $centre x y rank
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $reach && ($swap eq "" || $rank < [lindex $swap 0]
                                    || ($rank == [lindex $swap 0] && $distance < [lindex $swap 1]))} {
          set swap [list $rank $distance $name]
        }
      }
      if {$swap ne ""} {
        set other [$block findInst [lindex $swap 2]]
        dict unset ordinary [lindex $swap 2]
        $tie setOrient [$other getOrient]
        lassign [$other getLocation] x y
        $tie setLocation $x $y
        spare_tie_unwire $other
        lappend left $other
        incr swapped
      } else {
        $tie setOrient [$spare getOrient]
        $tie setLocation [$spare_box xMax] [$spare_box yMin]
        lappend left $tie
      }
    }
    spare_tie_unwire $tie
  }
  utl::info FLW 934 "spare tie cells put back beside their spares: $placed on free sites, $swapped in place of another cell, [expr {[llength $left] - $swapped}] left to legalization"
  return $left
}

# Cells that may give a spare tie their place: one row high and at least as
# wide as its master, placed and movable, no spare, no clock cell, no diode
# or fill.
# {name {x y rank}} with centres; rank 0 for a tie cell, 1 for logic.
proc spare_ordinary_ties {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set other [$inst getMaster]
    set name [$other getName]
    if {[string match spare* [$inst getName]] || [$inst isDoNotTouch]
        || [regexp {^sg13g2_(antenna|fill|decap|tap)} $name]
        || [$other getWidth] < [$master getWidth] || [$other getHeight] != [$master getHeight]
        || ![$inst isPlaced] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set box [$inst getBBox]
    dict set found [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                      [expr {([$box yMin] + [$box yMax]) / 2.0}] \
                                      [expr {[string match sg13g2_tie* $name] ? 0 : 1}]]
  }
  return $found
}

# A moved tie cell's net loses its wire
proc spare_tie_unwire {tie} {
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbWire_destroy [$net getWire]
    $net setDoNotTouch $keep
  }
}
