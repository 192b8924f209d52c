# One mode's constraints on a final database, written with every query resolved

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The reference pins of the port delays are picked with the layout's parasitics
# at the slow corner, as a sign-off session would pick them.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
