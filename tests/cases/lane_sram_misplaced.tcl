# Moves one SRAM off the manufacturing grid and flips it

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation [expr {$x + 2}] $y
$inst setPlacementStatus FIRM
