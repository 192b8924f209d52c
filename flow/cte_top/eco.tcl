# ECO on the routed top
# The routed top's last misses are mended here on its database: a scan output
# left without a port buffer, and the few setup and hold endpoints that the
# extracted wires moved. Only the nets whose pins change are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {set iterm}]]
}

# Extracted wires
# The flow's own extraction of the routed top, for both corners; the repair
# margins below cover the step to sign-off's corner rules.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

remove_fillers
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Scan output buffers
# A chain's last flop can drive its scan_out port straight from a net that
# also feeds logic, which leaves the port without a buffer of its own.
set master [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  set iterms [$net getITerms]
  set driver [$net getFirstOutput]
  if {[llength $iterms] == 1 && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [odb::dbInst_create $block $master port_buffer_[regsub -all {\W} [$port getName] _]]
  set port_net [odb::dbNet_create $block [$inst getName]_net]
  $port disconnect
  $port connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $port_net
  set box [$port getBBox]
  set core [$block getCoreArea]
  set y [expr {[$box yMin] > [$core yMax] ? [$core yMax] - 4000 : [$core yMin] + 400}]
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus PLACED
  incr added
}
utl::info FLW 994 "$added scan outputs got a port buffer"

# Setup and hold
# The margins stand for the step from the flow's nominal extraction to
# sign-off's maximum and minimum RC.
repair_timing -setup -setup_margin 0.05 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose

# Only new and resized cells may move
set held {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    continue
  }
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set moved {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set moved [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {set iterm}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins || [dict exists $moved $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 995 "$rerouted nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -or_seed $::env(OR_SEED) \
                  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break antenna rules again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
