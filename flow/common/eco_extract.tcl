# Extraction for one round of an ECO, in a session of its own
# extract_parasitics drops the router's patches from the wires it reads, so
# the ECO's own session must never run it on the database that it writes.

read_db $::env(ECO_ODB)
source $::env(COMMON_FLOW_DIR)/extract.tcl
extract_spef typ $::env(ECO_SPEF)
