# Wires that detour around a lane
# Placement estimates take a wire as its Manhattan length, while the router
# takes it round the lanes that stand in its way. Such a wire can be twice its
# estimate, so the repairs left wires of 0.5 pF unsplit on them. A net with
# one driver and one load whose shortest path round the lanes is much longer
# than its estimate gets buffers along that path instead.

# Free grid of the core: a cell is blocked where it lies inside a lane, whose
# abstract obstructs Metal1 to Metal5 over its whole outline
proc top_detour_grid {step} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set columns [expr {int(ceil(([ord::dbu_to_microns [$core xMax]] - $x0) / $step))}]
  set rows [expr {int(ceil(([ord::dbu_to_microns [$core yMax]] - $y0) / $step))}]
  set blocked [lrepeat [expr {$columns * $rows}] 0]
  foreach lane [top_lanes] {
    set box [$lane getBBox]
    set from_x [expr {max(0, int(ceil(([ord::dbu_to_microns [$box xMin]] - $x0) / $step)))}]
    set to_x [expr {min($columns - 1, int(floor(([ord::dbu_to_microns [$box xMax]] - $x0) / $step)))}]
    set from_y [expr {max(0, int(ceil(([ord::dbu_to_microns [$box yMin]] - $y0) / $step)))}]
    set to_y [expr {min($rows - 1, int(floor(([ord::dbu_to_microns [$box yMax]] - $y0) / $step)))}]
    for {set row $from_y} {$row <= $to_y} {incr row} {
      for {set column $from_x} {$column <= $to_x} {incr column} {
        lset blocked [expr {$row * $columns + $column}] 1
      }
    }
  }
  return [list $x0 $y0 $step $columns $rows $blocked]
}

# Nearest free grid cell to a point
proc top_detour_cell {grid x y} {
  lassign $grid x0 y0 step columns rows blocked
  set column [expr {min($columns - 1, max(0, int(($x - $x0) / $step)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $y0) / $step)))}]
  for {set radius 0} {$radius < max($columns, $rows)} {incr radius} {
    for {set dy -$radius} {$dy <= $radius} {incr dy} {
      for {set dx -$radius} {$dx <= $radius} {incr dx} {
        if {max(abs($dx), abs($dy)) != $radius} {
          continue
        }
        set c [expr {$column + $dx}]
        set r [expr {$row + $dy}]
        if {$c >= 0 && $c < $columns && $r >= 0 && $r < $rows && ![lindex $blocked [expr {$r * $columns + $c}]]} {
          return [expr {$r * $columns + $c}]
        }
      }
    }
  }
  return -1
}

# Shortest path between two points on the free grid, as a list of points in
# microns; breadth first, so each step is one grid cell
proc top_detour_path {grid from_x from_y to_x to_y} {
  lassign $grid x0 y0 step columns rows blocked
  set start [top_detour_cell $grid $from_x $from_y]
  set goal [top_detour_cell $grid $to_x $to_y]
  if {$start < 0 || $goal < 0} {
    return {}
  }
  set previous [dict create $start -1]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell == $goal} {
      break
    }
    set column [expr {$cell % $columns}]
    set row [expr {$cell / $columns}]
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set c [expr {$column + $dx}]
      set r [expr {$row + $dy}]
      if {$c < 0 || $c >= $columns || $r < 0 || $r >= $rows} {
        continue
      }
      set next [expr {$r * $columns + $c}]
      if {[lindex $blocked $next] || [dict exists $previous $next]} {
        continue
      }
      dict set previous $next $cell
      lappend queue $next
    }
  }
  if {![dict exists $previous $goal]} {
    return {}
  }
  set path {}
  for {set cell $goal} {$cell >= 0} {set cell [dict get $previous $cell]} {
    set path [linsert $path 0 [list [expr {$x0 + ($cell % $columns + 0.5) * $step}] \
                                 [expr {$y0 + ($cell / $columns + 0.5) * $step}]]]
  }
  return $path
}

# Buffers every spacing microns along the detour of each such net; returns
# the number of nets split
proc top_split_detours {buffer_master spacing ratio} {
  set block [ord::get_db_block]
  set grid [top_detour_grid 10.0]
  set step [lindex $grid 2]
  set lane_boxes [lmap lane [top_lanes] {
    set box [$lane getBBox]
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}
  }]
  set split 0
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set load [lindex $iterms [expr {[lindex $iterms 0] eq $driver ? 1 : 0}]]
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set dx [ord::dbu_to_microns $dx]
    set dy [ord::dbu_to_microns $dy]
    set lx [ord::dbu_to_microns $lx]
    set ly [ord::dbu_to_microns $ly]
    set manhattan [expr {abs($dx - $lx) + abs($dy - $ly)}]
    if {$manhattan < $spacing} {
      continue
    }
    # A wire whose bounding box meets no lane has a path of its Manhattan length
    set crossing 0
    foreach box $lane_boxes {
      lassign $box bx0 by0 bx1 by1
      if {min($dx, $lx) < $bx1 && max($dx, $lx) > $bx0 && min($dy, $ly) < $by1 && max($dy, $ly) > $by0} {
        set crossing 1
      }
    }
    if {!$crossing} {
      continue
    }
    set path [top_detour_path $grid $dx $dy $lx $ly]
    set length [expr {[llength $path] * $step}]
    if {[llength $path] == 0 || $length < $ratio * $manhattan} {
      continue
    }
    # buffers along the path, the load moved to the last one
    set points {}
    for {set index [expr {int($spacing / $step)}]} {$index < [llength $path] - int($spacing / $step / 2)} \
        {incr index [expr {int($spacing / $step)}]} {
      lappend points [lindex $path $index]
    }
    set feed $net
    set name [$net getName]
    foreach point $points {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] detour_buffer_[incr count]]
      set output [odb::dbNet_create $block detour_net_$count]
      [$inst findITerm A] connect $feed
      [$inst findITerm X] connect $output
      $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
      $inst setPlacementStatus PLACED
      set feed $output
    }
    $load disconnect
    $load connect $feed
    utl::info FLW 970 [format "%s: %.0f um round the lanes for %.0f um, %d buffers" $name $length $manhattan [llength $points]]
    incr split
  }
  return $split
}
