# Picture of a level's final layout with its spare groups marked in red

source $::env(COMMON_FLOW_DIR)/spares.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set def_file [file rootname $::env(SPARE_IMAGE)].def
write_def $def_file

# Each group as a square of 2% of the die's width round its cells' centre
set die [$block getDieArea]
set half [expr {0.01 * [$die dx] / $micron}]
set marker_file [file rootname $::env(SPARE_IMAGE)].markers
set output [open $marker_file w]
set groups 0
foreach region [spare_plan $::env(SPARE_PLAN)] {
  lassign $region name x0 y0 x1 y1 count distance
  for {set group 0} {$group < $count} {incr group} {
    set xs {}
    set ys {}
    foreach {cell master inputs} $::spare_group_cells {
      set inst [$block findInst [spare_name $name $group $cell]]
      if {$inst eq "NULL"} {
        utl::error FLW 997 "no [spare_name $name $group $cell] to draw"
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    puts $output [format "%.2f %.2f %.2f %.2f" [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]]
    incr groups
  }
}
close $output

set width 800
set height [expr {int($width * [$die dy] / [$die dx])}]
exec klayout -zz -r $::env(COMMON_FLOW_DIR)/layout_image.py \
  -rd def_file=$def_file \
  -rd lefs=[join $::env(SPARE_LEFS) " "] \
  -rd layer_properties=$::env(PLATFORM_DIR)/sg13g2.lyp \
  -rd markers=$marker_file \
  -rd image=$::env(SPARE_IMAGE) -rd width=$width -rd height=$height
file delete $def_file $marker_file
utl::info FLW 998 "$groups spare groups marked in $::env(SPARE_IMAGE)"
