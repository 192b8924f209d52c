# cte_lane, scan shift mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every scan flop takes scan_in from its neighbour, and the clock gates are
# held open through their test enable.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
if {![info exists ::lane_abstract] || !$::lane_abstract} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports keep their budgets
# This is the second set, moved once from the flat timing of the first
# (runs/rebudget.rst gives each move and its reason).
set_input_delay {*}$outside -max 6.7 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 8.05 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

set_output_delay {*}$outside -max 8.85 [get_ports out_valid]
set_output_delay {*}$outside -max 5.9 [get_ports {out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports out_valid]
set_output_delay {*}$outside -min -0.25 [get_ports {out_data[*]}]
set_input_delay {*}$outside -max 4.8 [get_ports out_ready]
set_input_delay {*}$outside -min -0.15 [get_ports out_ready]

set_input_delay {*}$outside -max 4.85 [get_ports {bin_valid bin_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {bin_valid bin_data[*]}]

set_output_delay {*}$outside -max 6.35 [get_ports mag_valid]
set_output_delay {*}$outside -max 5.15 [get_ports {mag_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports mag_valid]
set_output_delay {*}$outside -min -0.15 [get_ports {mag_data[*]}]

set_input_delay {*}$outside -max 6.65 [get_ports {ctl_start ctl_stop ctl_frames[*] rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctl_start ctl_stop ctl_frames[*] rst_n}]
set_output_delay {*}$outside -max 7.1 [get_ports {ctl_busy ctl_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {ctl_busy ctl_done}]
