# First lane budget set with the hold budget of out_ready left out
/_delay .* -min .*\[get_ports out_ready\]/d
