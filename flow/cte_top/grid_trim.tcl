# TopMetal1 of the top grid kept off the lanes
# Built without the lane halos, the grid extends its short TopMetal1 straps in
# the channel between the lane rows up to the next TopMetal2 strap, which lies
# over a north lane, and drops a via there. The top never draws TopMetal1 over
# a lane, where the lane's own supply pins are, so each such strap is cut back
# to TopMetal1's spacing from the lane's edge and the vias on the cut part go.
# Destroying a box moves others in the wire's list, so every change starts
# from a fresh list, one box at a time.
proc top_lane_overlap {box lanes} {
  foreach lane $lanes {
    if {[$box xMax] > [$lane xMin] && [$box xMin] < [$lane xMax] &&
        [$box yMax] > [$lane yMin] && [$box yMin] < [$lane yMax]} {
      return $lane
    }
  }
  return ""
}

proc top_trim_grid {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set spacing [$layer getSpacing]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend lanes [$inst getBBox]
    }
  }
  set trimmed 0
  set removed 0
  foreach net_name {VDD VSS} {
    set swires [[$block findNet $net_name] getSWires]
    set cuts {}

    # straps: the part on the far side of the lane's edge goes
    set found 1
    while {$found} {
      set found 0
      foreach swire $swires {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          set lane [top_lane_overlap $box $lanes]
          if {$lane eq ""} {
            continue
          }
          set kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$box yMin] < [$lane yMin]} {
            lset kept 3 [expr {[$lane yMin] - $spacing}]
          } elseif {[$box yMax] > [$lane yMax]} {
            lset kept 1 [expr {[$lane yMax] + $spacing}]
          } else {
            set kept {}
          }
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set shape [$box getWireShapeType]
          odb::dbSBox_destroy $box
          if {$kept ne "" && [lindex $kept 3] > [lindex $kept 1]} {
            odb::dbSBox_create $swire $layer {*}$kept $shape
          }
          incr trimmed
          set found 1
          break
        }
        if {$found} {
          break
        }
      }
    }

    # vias on a cut part, inside a lane
    set found 1
    while {$found} {
      set found 0
      foreach swire $swires {
        foreach box [$swire getWires] {
          if {![$box isVia] || [top_lane_overlap $box $lanes] eq ""} {
            continue
          }
          foreach cut $cuts {
            lassign $cut x_min y_min x_max y_max
            if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
              odb::dbSBox_destroy $box
              incr removed
              set found 1
              break
            }
          }
          if {$found} {
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
  }
  utl::info FLW 997 "$trimmed TopMetal1 straps cut back from the lanes, $removed vias removed"
}
