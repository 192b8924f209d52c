# Pin regions by edge
# Each strip's lanes have their row, column and bin bits on that strip's own stretch
# of the west and east edges, so no bus has to turn a corner around a lane.

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set north_stretch [format "%.2f-%.2f" [expr {$die_height - $::env(TOP_NORTH_STRIP_HEIGHT) + 5}] [expr {$die_height - 5}]]
set south_stretch [format "%.2f-%.2f" 5 [expr {$::env(TOP_SOUTH_STRIP_HEIGHT) - 5}]]
set middle [expr {$die_width / 2}]

proc lane_bits {bus width lanes} {
  set names {}
  foreach lane $lanes {
    for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

# Range FFT, west
set_io_pin_constraint -region left:$north_stretch \
  -pin_names [concat rfft_valid rfft_ready [lane_bits rfft_data 128 {0 1}]]
set_io_pin_constraint -region left:$south_stretch \
  -pin_names [lane_bits rfft_data 128 {2 3}]

# Doppler FFT, east
set_io_pin_constraint -region right:$north_stretch \
  -pin_names [concat col_valid col_ready bin_valid [lane_bits col_data 128 {0 1}] [lane_bits bin_data 160 {0 1}]]
set_io_pin_constraint -region right:$south_stretch \
  -pin_names [concat [lane_bits col_data 128 {2 3}] [lane_bits bin_data 160 {2 3}]]

# Detector and APB, north, over the channel where the south lanes' sums come up
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - 400}] [expr {$middle + 400}]] \
  -pin_names [get_ports {det_* apb_*}]

# Clocks, resets and test, south, at the foot of the channel
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 150}] [expr {$middle + 150}]] \
  -pin_names [get_ports {clk rst_n pclk presetn scan_en test_mode scan_in* scan_out*}]
