# TopMetal1 of the top grid kept off the lanes
# Built without the lane halos, the grid extends its short TopMetal1 straps in
# the channel between the lane rows up to the next TopMetal2 strap, which lies
# over a north lane, and drops a via there. The top never draws TopMetal1 over
# a lane, where the lane's own supply pins are, so each such strap is cut back
# to TopMetal1's spacing from the lane's edge and the vias on the cut part go.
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
    foreach swire [[$block findNet $net_name] getSWires] {
      set cuts {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        foreach lane $lanes {
          if {[$box xMax] <= [$lane xMin] || [$box xMin] >= [$lane xMax] ||
              [$box yMax] <= [$lane yMin] || [$box yMin] >= [$lane yMax]} {
            continue
          }
          set x_min [$box xMin]
          set x_max [$box xMax]
          set y_min [$box yMin]
          set y_max [$box yMax]
          if {$y_min < [$lane yMin]} {
            set y_max [expr {[$lane yMin] - $spacing}]
          } else {
            set y_min [expr {[$lane yMax] + $spacing}]
          }
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set shape [$box getWireShapeType]
          odb::dbSBox_destroy $box
          if {$y_max > $y_min} {
            odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max $shape
          }
          incr trimmed
          break
        }
      }
      # vias on a cut part, inside a lane
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach cut $cuts {
          lassign $cut x_min y_min x_max y_max
          set inside 0
          foreach lane $lanes {
            if {[$box xMin] < [$lane xMax] && [$box xMax] > [$lane xMin] &&
                [$box yMin] < [$lane yMax] && [$box yMax] > [$lane yMin]} {
              set inside 1
            }
          }
          if {$inside && [$box xMin] >= $x_min && [$box xMax] <= $x_max &&
              [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  utl::info FLW 997 "$trimmed TopMetal1 straps cut back from the lanes, $removed vias removed"
}
