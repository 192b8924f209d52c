# cte_top, functional mode

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty 0.6 [get_clocks pclk]

# Test controls
# Scan enable and the reset bypass are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Range FFT, west
set_input_delay {*}$core_outside -max 3.5 [get_ports {rfft_valid rfft_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rfft_valid rfft_data[*]}]
set_output_delay {*}$core_outside -max 3.5 [get_ports rfft_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rfft_ready]

# Doppler FFT, east
set_output_delay {*}$core_outside -max 4.0 [get_ports {col_valid col_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {col_valid col_data[*]}]
set_input_delay {*}$core_outside -max 4.0 [get_ports {col_ready bin_valid bin_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {col_ready bin_valid bin_data[*]}]

# Detector, north
set_output_delay {*}$core_outside -max 5.5 [get_ports {det_valid det_mag[*] det_range[*] det_doppler[*] det_floor[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {det_valid det_mag[*] det_range[*] det_doppler[*] det_floor[*]}]

# APB, north
set_input_delay {*}$apb_outside -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# Scan ports, a quarter of their chain's clock period
# Bits 0 to 19 carry the lanes' chains and the top's core clock chains, bit 20 the APB chain.
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 2.5 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2.5 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 5.0 [get_ports {scan_in[20]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb_outside -max 5.0 [get_ports {scan_out[20]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[20]}]

# Resets
# rst_n and presetn assert asynchronously and release through the reset
# synchronizers, so they get a bound of one core cycle and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}] ;# released by the synchronizers

# Clock crossings
# Every crossing is a level into a two-flop synchronizer, or data that a four-phase
# handshake holds still until its synchronized request arrives. A bound of one core
# cycle keeps each path shorter than any handshake, and hold has no meaning there.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# synchronized
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] ;# as above, into the APB domain
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# synchronized
