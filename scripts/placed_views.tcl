# Netlist and placement parasitics of one level, for flat timing before the final views exist
# openroad -no_splash -exit scripts/placed_views.tcl, with VIEW_ODB, VIEW_LIBS, VIEW_NETLIST, VIEW_SPEF set

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# A net that shares its name with an instance gives SPEF nodes (NET:1) that the
# reader takes for pins of that instance, so such nets get a name of their own.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "renamed net $name to ${name}_net"
  }
}
write_verilog $::env(VIEW_NETLIST)

# The platform's layer values, as the flow uses them before routing
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
