# Picture of a placed database: a DEF from OpenROAD, drawn by KLayout

read_db $::env(LANE_ODB)
set def_file [file rootname $::env(LANE_IMAGE)].def
write_def $def_file

set die [[ord::get_db_block] getDieArea]
set width 800
set height [expr {int($width * [$die dy] / [$die dx])}]
exec klayout -zz -r $::env(COMMON_FLOW_DIR)/layout_image.py \
  -rd def_file=$def_file \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] " "] \
  -rd layer_properties=$::env(PLATFORM_DIR)/sg13g2.lyp \
  -rd image=$::env(LANE_IMAGE) -rd width=$width -rd height=$height
file delete $def_file
