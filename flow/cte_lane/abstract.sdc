# cte_lane constraints for the timing views: functional, without port drivers

set ::lane_abstract 1
source $::env(LANE_CONSTRAINTS_DIR)/cte_lane_func.sdc

# The views' setup arcs are scalar, taken at one input edge. They are written for
# edges of up to 0.3 ns (setup at the slowest edge, hold at an ideal one), and
# abstract.tcl gives every data input of the view that limit as its max_transition,
# so the top must deliver edges within it.
set ::lane_view_edge 0.3
set_input_transition -max $::lane_view_edge [all_inputs -no_clocks]
set_input_transition -min 0.0 [all_inputs -no_clocks]
