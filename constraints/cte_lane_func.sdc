# cte_lane, functional mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan chains shift only in the shift mode, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# The abstract is written with lane_abstract set, without drivers, because the
# timing model would count the driver of the clock port into every arc.
if {![info exists ::lane_abstract] || !$::lane_abstract} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers.
# This is the second set, moved once from the flat timing of the first
# (runs/rebudget.rst gives each move and its reason).
set outside [at_mean_arrival clk]

# rows from the west pins
set_input_delay {*}$outside -max 6.7 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 8.05 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# columns to the column stage
# out_valid has its own budget: it also feeds the top's clock-gate enables,
# a far longer path than the data's.
set_output_delay {*}$outside -max 8.85 [get_ports out_valid]
set_output_delay {*}$outside -max 5.9 [get_ports {out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports out_valid]
set_output_delay {*}$outside -min -0.25 [get_ports {out_data[*]}]
set_input_delay {*}$outside -max 4.8 [get_ports out_ready]
set_input_delay {*}$outside -min -0.15 [get_ports out_ready]

# bins from the bin stage
set_input_delay {*}$outside -max 4.85 [get_ports {bin_valid bin_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {bin_valid bin_data[*]}]

# magnitudes to the adder
# mag_valid has its own budget, apart from the adder's data.
set_output_delay {*}$outside -max 6.35 [get_ports mag_valid]
set_output_delay {*}$outside -max 5.15 [get_ports {mag_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports mag_valid]
set_output_delay {*}$outside -min -0.15 [get_ports {mag_data[*]}]

# control and reset from the north strip
set_input_delay {*}$outside -max 6.65 [get_ports {ctl_start ctl_stop ctl_frames[*] rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctl_start ctl_stop ctl_frames[*] rst_n}]
set_output_delay {*}$outside -max 7.1 [get_ports {ctl_busy ctl_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {ctl_busy ctl_done}]

# scan ports
# The chains carry no data in this mode; they get the control budget so that
# every port stays constrained.
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
