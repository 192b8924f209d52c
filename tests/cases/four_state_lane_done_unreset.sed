# Lane netlist in which the flop of ctl_done has its reset tied off
/^ sg13g2_[a-z0-9_]* \\u_control\.ctl_done\$/,/;$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
