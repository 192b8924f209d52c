# Lane netlist in which the scan flop of ctl_done has its scan enable tied low
/^ sg13g2_sdf[a-z0-9_]* \\u_control\.ctl_done\$/,/;$/ s/\.SCE([^)]*)/.SCE(1'b0)/
