# Same-net notches on Metal2 after detailed routing

# The router checks the space between nets, but not between two edges of one
# net's own merged shape, which the kit's M2.b (space or notch, 0.21 um)
# does. A Via2 landing is 0.21 um wide on a 0.20 um wire, so where it sits
# just above the inside corner of a jog on the same wire, its corner comes
# 0.2099 um from the jog's. Each such notch is filled with the net's own
# Metal2, unless that brings another net's Metal2 within the spacing.

set block [ord::get_db_block]
set notch_layer [[ord::get_db_tech] findLayer Metal2]
set space [$notch_layer getSpacing]
set half [expr {[$notch_layer getWidth] / 2}]
set step [ord::microns_to_dbu 0.05]

# Metal2 rectangles of a wire: segments with their extensions, via
# landings and patches
proc notch_wire_rects {wire layer half} {
  set rects {}

  # Patches are read from the wire's own entries, since the decoder gives
  # their offsets only through reference arguments that Tcl cannot take.
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [lmap offset {1 2 3 4} {$wire getData [expr {$index + $offset - 1}]}]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set previous_ext $half
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
      } else {
        lassign [$decoder getPoint] x y
        set ext $half
      }
      if {$previous ne {} && [$decoder getLayer] eq $layer} {
        lassign $previous px py
        if {$x == $px} {
          lappend rects [list [expr {$x - $half}] [expr {min($y, $py) - ($y < $py ? $ext : $previous_ext)}] \
                              [expr {$x + $half}] [expr {max($y, $py) + ($y < $py ? $previous_ext : $ext)}]]
        } else {
          lappend rects [list [expr {min($x, $px) - ($x < $px ? $ext : $previous_ext)}] [expr {$y - $half}] \
                              [expr {max($x, $px) + ($x < $px ? $previous_ext : $ext)}] [expr {$y + $half}]]
        }
      }
      set previous [list $x $y]
      set previous_ext $ext
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $previous px py
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend rects [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                              [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        }
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches patch]
      if {[$decoder getLayer] eq $layer} {
        lassign $previous px py
        lassign $patch x1 y1 x2 y2
        lappend rects [list [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
      }
    }
  }
  return $rects
}

# Facing edges of the merged rectangles closer than the spacing, as
# {x1 y1 x2 y2} from the corner of one edge to the nearest point of the other
proc notch_find {rects space step} {
  set xs [lsort -integer -unique [concat {*}[lmap r $rects {list [lindex $r 0] [lindex $r 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap r $rects {list [lindex $r 1] [lindex $r 3]}]]]
  set nx [expr {[llength $xs] - 1}]
  set ny [expr {[llength $ys] - 1}]
  for {set i 0} {$i < $nx} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < $ny} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set in($i,$j) 0
      foreach r $rects {
        lassign $r x1 y1 x2 y2
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
          set in($i,$j) 1
          break
        }
      }
    }
  }

  # Boundary edges in both directions: an edge faces up (or right) when the
  # inside lies below (or left) of it
  set edges {}
  foreach direction {h v} {
    set outer [expr {$direction eq "h" ? $ny : $nx}]
    set inner [expr {$direction eq "h" ? $nx : $ny}]
    set lines [expr {$direction eq "h" ? $ys : $xs}]
    set spans [expr {$direction eq "h" ? $xs : $ys}]
    for {set k 0} {$k <= $outer} {incr k} {
      set run ""
      for {set m 0} {$m <= $inner} {incr m} {
        set face ""
        if {$m < $inner} {
          if {$direction eq "h"} {
            set before [expr {$k > 0 && $in($m,[expr {$k - 1}])}]
            set after [expr {$k < $outer && $in($m,$k)}]
          } else {
            set before [expr {$k > 0 && $in([expr {$k - 1}],$m)}]
            set after [expr {$k < $outer && $in($k,$m)}]
          }
          if {$before && !$after} {
            set face +
          } elseif {$after && !$before} {
            set face -
          }
        }
        if {$run ne "" && $face ne [lindex $run 0]} {
          lappend edges [list $direction [lindex $run 0] [lindex $lines $k] [lindex $spans [lindex $run 1]] [lindex $spans $m]]
          set run ""
        }
        if {$run eq "" && $face ne ""} {
          set run [list $face $m]
        }
      }
    }
  }

  set found {}
  foreach first $edges {
    lassign $first direction face at low high
    if {$face ne "+"} {
      continue
    }
    foreach second $edges {
      lassign $second other_direction other_face other_at other_low other_high
      if {$other_direction ne $direction || $other_face ne "-" || $other_at <= $at} {
        continue
      }
      # only where one edge is a step, as at a landing or a jog of a few
      # nanometres: the router's detours, whose edges are long, pass the deck
      if {min($high - $low, $other_high - $other_low) >= $step} {
        continue
      }
      set gap [expr {max(0, max($low, $other_low) - min($high, $other_high))}]
      set distance [expr {$other_at - $at}]
      if {$gap * $gap + $distance * $distance >= $space * $space} {
        continue
      }
      # nearest points of the two edges along them
      if {$high <= $other_low} {
        set near $high
        set other_near $other_low
      } elseif {$other_high <= $low} {
        set near $low
        set other_near $other_high
      } else {
        set near [expr {max($low, $other_low)}]
        set other_near [expr {min($high, $other_high)}]
      }
      # a short edge, such as a landing's step, is filled along its length
      set points [expr {$high - $low < $space ? [list $low $high] : $near}]
      lappend points {*}[expr {$other_high - $other_low < $space ? [list $other_low $other_high] : $other_near}]
      set box [list [tcl::mathfunc::min {*}$points] $at [tcl::mathfunc::max {*}$points] $other_at]
      if {$direction eq "v"} {
        set box [list [lindex $box 1] [lindex $box 0] [lindex $box 3] [lindex $box 2]]
      }
      lappend found $box
    }
  }
  return $found
}

# Every net's Metal2, and a coarse grid of it to find neighbours
set bin 2000
set net_rects {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set rects [notch_wire_rects [$net getWire] $notch_layer $half]
  if {$rects eq {}} {
    continue
  }
  dict set net_rects $net $rects
  foreach r $rects {
    lassign $r x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        lappend grid($bx,$by) [list $net $r]
      }
    }
  }
}

proc notch_clear {net box space} {
  upvar grid grid bin bin
  lassign $box x1 y1 x2 y2
  for {set bx [expr {($x1 - $space) / $bin}]} {$bx <= ($x2 + $space) / $bin} {incr bx} {
    for {set by [expr {($y1 - $space) / $bin}]} {$by <= ($y2 + $space) / $bin} {incr by} {
      if {![info exists grid($bx,$by)]} {
        continue
      }
      foreach item $grid($bx,$by) {
        lassign $item other r
        if {$other eq $net} {
          continue
        }
        lassign $r ox1 oy1 ox2 oy2
        set dx [expr {max(0, max($x1, $ox1) - min($x2, $ox2))}]
        set dy [expr {max(0, max($y1, $oy1) - min($y2, $oy2))}]
        if {$dx * $dx + $dy * $dy < $space * $space} {
          return 0
        }
      }
    }
  }
  return 1
}

proc notch_at {x y} {
  return [format "(%.3f, %.3f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Check each net of three shapes or more, and fill
set patched 0
set left {}
dict for {net rects} $net_rects {
  if {[llength $rects] < 3} {
    continue
  }
  set found [notch_find $rects $space $step]
  for {set round 0} {$found ne {} && $round < 3} {incr round} {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    set filled 0
    foreach box $found {
      lassign $box x1 y1 x2 y2
      if {$x1 == $x2 || $y1 == $y2 || ![notch_clear $net $box $space]} {
        continue
      }
      $encoder newPath $notch_layer ROUTED
      $encoder addPoint $x1 $y1
      $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
      lappend rects $box
      incr filled
      utl::info FLW 956 "Metal2 notch of [$net getName] filled from [notch_at $x1 $y1] to [notch_at $x2 $y2]"
    }
    $encoder end
    incr patched $filled
    set found [notch_find $rects $space $step]
    if {!$filled} {
      break
    }
  }
  foreach box $found {
    lappend left "[$net getName] [notch_at {*}[lrange $box 0 1]]"
  }
}
utl::info FLW 957 "$patched Metal2 notches filled"
if {[llength $left]} {
  utl::error FLW 958 "Metal2 notches left, with another net within the spacing or still open: [join $left {, }]"
}
