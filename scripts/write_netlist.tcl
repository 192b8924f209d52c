# Verilog netlist of a database, for the project's own simulations
read_db $::env(ODB)
write_verilog $::env(NETLIST)
