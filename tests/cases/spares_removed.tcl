# A spare gate removed, with its tie cell left behind
set block [ord::get_db_block]
set inst [$block findInst spare_band_04_nand]
$inst setDoNotTouch 0
[$block findNet spare_band_04_nand_low] setDoNotTouch 0
odb::dbInst_destroy $inst
