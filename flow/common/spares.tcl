# Spare cells for metal-only fixes
# Hook scripts run inside a procedure, so the settings are globals.

# One group: name, master and the inputs that its tie cell holds low
set ::spare_group_cells {
  inv0  sg13g2_inv_2     {A}
  inv1  sg13g2_inv_2     {A}
  nand  sg13g2_nand2_2   {A B}
  nor   sg13g2_nor2_2    {A B}
  aoi   sg13g2_a21oi_2   {A1 A2 B1}
  oai   sg13g2_o21ai_1   {A1 A2 B1}
  mux   sg13g2_mux2_2    {A0 A1 S}
  xor   sg13g2_xor2_1    {A B}
  flop0 sg13g2_sdfrbpq_1 {D SCD SCE RESET_B}
  flop1 sg13g2_sdfrbpq_1 {D SCD SCE RESET_B}
}
set ::spare_tie_master sg13g2_tielo
set ::spare_tie_pin L_LO

# Plan lines: region, x0 y0 x1 y1 in um, groups, distance in um
proc spare_plan {file} {
  set plan {}
  set fh [open $file r]
  foreach line [split [read $fh] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 7} {
      utl::error FLW 990 "spare plan $file: cannot read '$line'"
    }
    lappend plan $line
  }
  close $fh
  if {$plan eq {}} {
    utl::error FLW 991 "spare plan $file has no region"
  }
  return $plan
}

proc spare_name {region group cell} {
  return [format "spare_%s_%02d_%s" $region $group $cell]
}

# Cells that a fix may need a spare beside: gates and registers, not
# buffers, ties, fill or the spares themselves
proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    return 0
  }
  if {[string match spare* [$inst getName]]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} [$master getName]]}]
}

# Logic cell centres inside a box, in database units
proc spare_logic_points {x0 y0 x1 y1} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is_logic $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Split points into parts of equal count, each cut across the longer side
proc spare_split {points parts} {
  if {$parts == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $points]]
  set first [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $parts))}]
  return [concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [spare_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Insert every group of the plan at the median of its share of the logic.
# Each group takes two rows, the flops in one and the gates in the other, each
# cell with its tie cell on its east side. Detailed placement legalizes them.
proc spare_insert {plan_file clock_net_name} {
  global spare_group_cells spare_tie_master spare_tie_pin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set clock_net [$block findNet $clock_net_name]
  if {$clock_net eq "NULL"} {
    utl::error FLW 992 "no clock net $clock_net_name for the spare flops"
  }
  set tie_master [$db findMaster $spare_tie_master]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] $row
  }]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set added 0
  set kept {}
  set kept_nets {}

  foreach region [spare_plan $plan_file] {
    lassign $region name x0 y0 x1 y1 groups distance
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {int(round($value * $micron))}}] bx0 by0 bx1 by1
    set points [spare_logic_points $bx0 $by0 $bx1 $by1]
    if {[llength $points] < $groups} {
      utl::error FLW 993 "region $name holds [llength $points] logic cells for $groups spare groups"
    }
    set group 0
    foreach part [spare_split $points $groups] {
      set centre_x [spare_median [lmap point $part {lindex $point 0}]]
      set centre_y [spare_median [lmap point $part {lindex $point 1}]]

      # Two rows inside the region, nearest the centre
      set row_index -1
      foreach item $rows {
        lassign $item row_y row
        if {$row_y >= $by0 && $row_y + 2 * $row_height <= $by1 && $row_y <= $centre_y} {
          set row_index [lsearch -exact $rows $item]
        }
      }
      if {$row_index < 0} {
        utl::error FLW 994 "no rows for spare group $group of region $name"
      }
      set lines [list [lindex $rows $row_index] [lindex $rows [expr {$row_index + 1}]]]

      set line_cells [list {} {}]
      foreach {cell master_name inputs} $spare_group_cells {
        set line [expr {[string match flop* $cell] ? 0 : 1}]
        lset line_cells $line [concat [lindex $line_cells $line] [list [list $cell $master_name $inputs]]]
      }
      foreach line {0 1} {
        lassign [lindex $lines $line] row_y row
        set width 0
        foreach item [lindex $line_cells $line] {
          set master [$db findMaster [lindex $item 1]]
          incr width [expr {[$master getWidth] + [$tie_master getWidth]}]
        }
        set x [expr {$centre_x - $width / 2}]
        set x [expr {max($bx0, min($x, $bx1 - $width))}]
        set row_x [lindex [$row getOrigin] 0]
        set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        foreach item [lindex $line_cells $line] {
          lassign $item cell master_name inputs
          set master [$db findMaster $master_name]
          set inst_name [spare_name $name $group $cell]
          set inst [odb::dbInst_create $block $master $inst_name]
          set tie [odb::dbInst_create $block $tie_master ${inst_name}_tie]
          set net [odb::dbNet_create $block ${inst_name}_low]
          [$tie findITerm $spare_tie_pin] connect $net
          foreach pin $inputs {
            [$inst findITerm $pin] connect $net
          }
          if {[$inst findITerm CLK] ne "NULL"} {
            [$inst findITerm CLK] connect $clock_net
          }
          lappend kept $inst $tie
          lappend kept_nets $net
          foreach placed [list $inst $tie] {
            $placed setOrient [$row getOrient]
            $placed setLocation $x $row_y
            $placed setPlacementStatus PLACED
            incr x [[$placed getMaster] getWidth]
          }
          incr added 2
        }
      }
      incr group
    }
    utl::info FLW 995 "region $name: $groups spare groups among [llength $points] logic cells"
  }
  global_connect

  # Repair and buffer removal leave dont_touch cells alone. The flops stay open
  # to the clock tree builder, which moves their clock pins.
  foreach inst $kept {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 996 "$added spare and tie cells inserted"
}
