# Lane halos back after the grid (see pdn.tcl)
foreach {inst halo} $::top_lane_halos {
  odb::dbBox_create $inst {*}$halo
}
utl::info FLW 993 "[expr {[llength $::top_lane_halos] / 2}] lane halos restored"

source $::env(TOP_FLOW_DIR)/grid_trim.tcl
top_trim_grid
