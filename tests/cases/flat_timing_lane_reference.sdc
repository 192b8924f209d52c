# cte_top functional constraints with one port budget counted from a lane register
source constraints/cte_top_func.sdc
set_input_delay -clock clk -reference_pin [get_pins {u_lane0/u_read.out_valid$_DFF_PN0_/CLK}] -max 4.0 -add_delay [get_ports col_ready]
