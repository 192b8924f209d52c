# Flow constraints: functional timing with the test controls left free
# Shift paths then get hold repair too, and sign-off's modes hold the controls by case analysis.
source $::env(PROJECT_ROOT)/constraints/cte_top_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Test controls
# Both are static while a mode lasts and reach both clock domains, so like the
# resets they get a bound of one core cycle and no hold check. The input delay
# at the clock edge itself keeps their endpoints clocked for the flow's checks.
set_input_delay 0.0 -clock clk [get_ports {scan_en test_mode}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}] ;# static while a mode lasts

# Slew
# The lanes' views set no limit on their outputs, so repair left a lane pin
# driving a long wire with a 2 ns edge. A limit for the whole design makes it
# buffer at the pin.
set_max_transition 1.0 [current_design]
