# Lane pins on the north edge, over the corridor
# Rows enter on the west part, columns and bins leave and enter on the east
# part, and magnitudes, control, clock, reset and scan take the middle, so
# each group faces the strip of top logic that it serves.

proc lane_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {[llength $matched] == 0} {
      utl::error FLW 930 "no lane port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

set west [lane_ports {in_valid in_data[*] in_ready}]
set middle [lane_ports {mag_valid mag_data[*] ctl_start ctl_stop ctl_frames[*] ctl_busy ctl_done
                        rst_n clk scan_en scan_in[*] scan_out[*]}]
set east [lane_ports {out_valid out_data[*] out_ready bin_valid bin_data[*]}]
set ordered [concat $west $middle $east]

set placed [llength $ordered]
set total [llength [[ord::get_db_block] getBTerms]]
if {$placed != $total} {
  utl::error FLW 931 "pin plan covers $placed of $total lane ports"
}

# Corridor span, from the die and the SRAM columns, less a small inset
set die [[ord::get_db_block] getDieArea]
set top [ord::dbu_to_microns [$die yMax]]
lassign $::lane_core core_x0 core_y0 core_x1 core_y1
set inset 2.0
set corridor_x0 [expr {$core_x0 + $::lane_sram_width + $::lane_halo + $inset}]
set corridor_x1 [expr {$core_x1 - $::lane_sram_width - $::lane_halo - $inset}]

# Pins alternate between Metal2 and Metal4 on the 0.48 um track grid, which
# keeps same-layer neighbours at least one free track apart.
set track 0.48
set spacing [expr {($corridor_x1 - $corridor_x0) / $placed}]
if {$spacing < $track} {
  utl::error FLW 932 "corridor too narrow for $placed pins"
}
set layers {Metal2 Metal4}
set pin_length 0.8
set y [expr {$top - $pin_length / 2}]
for {set i 0} {$i < $placed} {incr i} {
  set x [expr {round(($corridor_x0 + ($i + 0.5) * $spacing) / $track) * $track}]
  place_pin -pin_name [lindex $ordered $i] -layer [lindex $layers [expr {$i % 2}]] \
    -location [list $x $y] -pin_size [list 0.2 $pin_length] -force_to_die_boundary
}
utl::info FLW 933 [format "%d pins on the north edge from x %.2f to %.2f um" $placed $corridor_x0 $corridor_x1]
