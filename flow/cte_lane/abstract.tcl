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

# Parasitics: extracted once routed, estimated from placement before.
# Read back from the SPEF, or every arc of the view is timed without its
# wires (the first views were, and put clk to in_ready 0.7 ns early against
# sign-off's parasitics).
if {[string match 6_* $stage]} {
  source $::env(COMMON_FLOW_DIR)/extract.tcl
  set spef $::env(LANE_ABSTRACT_DIR)/cte_lane_$corner.spef
  extract_spef $corner $spef
  read_spef $spef
} elseif {![string match {[12]_*} $stage]} {
  estimate_parasitics -placement
}

# The model would include the source latency, which belongs to the top.
set_clock_latency -source 0 [all_clocks]
set view $::env(LANE_ABSTRACT_DIR)/cte_lane_$corner.lib
write_timing_model -library_name cte_lane_$corner -cell_name cte_lane $view

# The setup arcs hold for input edges up to the one they were taken at
# (abstract.sdc): each data input gets it as its max_transition.
set data_ports {}
foreach port [all_inputs -no_clocks] {
  dict set data_ports [get_name $port] 1
}
set fh [open $view r]
set lines [split [read $fh] \n]
close $fh
set out {}
set limited 0
set pending 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
    set pending [dict exists $data_ports $name]
  } elseif {$pending} {
    if {![regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
      utl::error FLW 981 "data input pin without direction input next in $view: $line"
    }
    lappend out "${indent}max_transition : $::lane_view_edge;"
    incr limited
    set pending 0
  }
}
if {$limited != [dict size $data_ports]} {
  utl::error FLW 980 "max_transition set on $limited of [dict size $data_ports] data inputs in $view"
}
set fh [open $view w]
puts -nonewline $fh [join $out \n]
close $fh
puts "View $view: max_transition $::lane_view_edge on $limited data inputs"

# Mean clock arrival at the lane's registers, where its port budgets count
# from; the top balances its own registers to it.
if {$corner eq "slow"} {
  set mean [mean_clock_arrival clk]
  set fh [open $::env(LANE_ABSTRACT_DIR)/cte_lane_slow_mean.txt w]
  puts $fh [format %.4f $mean]
  close $fh
  puts [format "Mean clock arrival at the lane's registers: %.4f ns" $mean]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_ABSTRACT_DIR)/cte_lane.lef
}
