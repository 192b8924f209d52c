# A spare gate removed, with its tie cell left behind
odb::dbInst_destroy [[ord::get_db_block] findInst spare_band_04_nand]
