# Lane abstract: one timing view for one corner, and the LEF with the slow one
# With several corners loaded, a fast view gets the slow clock-to-output and
# hides hold misses at the top, so each corner has its own session.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(LANE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LANE_ODB)

# From the clock tree on, the port budgets and the views follow the built tree
set stage [file tail $::env(LANE_ODB)]
if {![string match {[123]_*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(LANE_FLOW_DIR)/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: extracted once routed, estimated from placement before
if {[string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {![string match {[12]_*} $stage]} {
  estimate_parasitics -placement
}

# The model would include the source latency, which belongs to the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cte_lane_$corner -cell_name cte_lane \
  $::env(LANE_ABSTRACT_DIR)/cte_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_ABSTRACT_DIR)/cte_lane.lef
}
