# Lane netlist with the scan_in[0] and scan_in[1] pins swapped at every connection
s/(scan_in\[0\])/(scan_in_swap)/g
s/(scan_in\[1\])/(scan_in[0])/g
s/(scan_in_swap)/(scan_in[1])/g
