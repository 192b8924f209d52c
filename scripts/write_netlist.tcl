# Verilog netlist of a database, for the project's own simulations
read_db $::env(ODB)

# Filler cells have no pins and no power, and only slow the simulators down
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(NETLIST)
