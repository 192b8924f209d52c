# A spare flop moved 300 um north, out of the band and over an SRAM
set inst [[ord::get_db_block] findInst spare_band_07_flop1]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 300000}]
