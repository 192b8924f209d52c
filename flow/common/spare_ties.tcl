# Spare tie cells back beside their spares
# Detailed placement moved some ties up to 41 um from their spares in the top's
# crowded north strip. Each tie farther than the limit is put at its spare's
# east edge, and its net loses its wire, so that the caller's legalization and
# routing take it from there. Returns the ties moved.
proc spare_ties_home {limit_um} {
  set block [ord::get_db_block]
  set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
  set moved {}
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
    set gap [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2.0 - ([$tie_box xMin] + [$tie_box xMax]) / 2.0)
                 + abs(([$spare_box yMin] + [$spare_box yMax]) / 2.0 - ([$tie_box yMin] + [$tie_box yMax]) / 2.0)}]
    if {$gap <= $limit} {
      continue
    }
    $tie setOrient [$spare getOrient]
    $tie setLocation [$spare_box xMax] [$spare_box yMin]
    set net [[$tie findITerm $::spare_tie_pin] getNet]
    if {[$net getWire] ne "NULL"} {
      $net setDoNotTouch 0
      odb::dbWire_destroy [$net getWire]
      $net setDoNotTouch 1
    }
    lappend moved $tie
  }
  utl::info FLW 934 "[llength $moved] spare tie cells put back beside their spares"
  return $moved
}
