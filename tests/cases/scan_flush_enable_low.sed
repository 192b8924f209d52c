# Lane netlist in which the first flop of chain 2 has its scan enable tied low
/\.SCD(scan_in\[2\])/,/;$/ s/\.SCE([^)]*)/.SCE(1'b0)/
