# Flat session of cte_top and its four lanes at one mode and corner, read as sign-off reads a layout

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc stop {message} {
  puts "$::flat_tool: FAIL $message"
  exit 1
}

set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set source [input FLAT_SOURCE]
set context "$mode/$corner"
puts "$flat_tool: $context, parasitics and netlists: $source"

# Libraries
foreach lib [input FLAT_LIBS] {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}

# Netlists, linked flat
foreach netlist [list [input FLAT_LANE_NETLIST] [input FLAT_TOP_NETLIST]] {
  if {[catch {read_verilog $netlist} message]} {
    stop "cannot read $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes cte_top} message] || ![sta::network_is_linked]} {
  stop "cte_top does not link, see the cells and modules named above"
}
set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == cte_lane" *] {get_full_name $cell}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  stop "the top holds cte_lane instances {$lanes}, not u_lane0 to u_lane3"
}
foreach lane $lanes {
  if {![get_property [get_cells $lane] is_hierarchical]} {
    stop "$lane is linked to a cell, not to the lane netlist"
  }
}

# Parasitics: the top's, and the lane's once for each instance
set top_spef [input FLAT_TOP_SPEF]
set lane_spefs {}
foreach entry [input FLAT_LANE_SPEFS] {
  if {![regexp {^([^=]+)=(.+)$} $entry -> lane file]} {
    stop "FLAT_LANE_SPEFS entry '$entry' is not INSTANCE=FILE"
  }
  if {$lane ni $lanes} {
    stop "FLAT_LANE_SPEFS names $lane, which is no lane instance"
  }
  dict set lane_spefs $lane $file
}
foreach lane $lanes {
  if {![dict exists $lane_spefs $lane]} {
    stop "$lane has no SPEF"
  }
}

# A flat layout's SPEF may name its hierarchy divider '|', since its own names hold slashes.
proc read_one_spef {file args} {
  if {![file readable $file]} {
    stop "cannot read SPEF $file"
  }
  set divider /
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    stop "cannot read SPEF $file: $message"
  }
}

proc read_parasitics {} {
  read_one_spef $::top_spef
  dict for {lane file} $::lane_spefs {
    read_one_spef $file -path $lane
  }
}

# Drivers of a loaded net that no SPEF reached, and drivers of nets that a SPEF
# reached only in part. Ports and SRAM outputs that drive nothing have no wire,
# so they are left out.
proc unannotated_drivers {} {
  set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  set found {}
  set partial {}
  set section ""
  foreach line [split $text "\n"] {
    if {[string match "Found*partially*" $line]} {
      set section partial
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [loads $pin] > 0} {
      lappend found $name
    }
  }
  return [list $found $partial]
}

proc loads {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Leaf pins inside the lane that the net at a lane pin reaches
proc inner_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    return {}
  }
  set lane [file dirname $name]
  set found {}
  set others [[$pin net] connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_load] && ![$other is_hierarchical] && [string match "$lane/*" [get_full_name $other]]} {
      lappend found $other
    }
  }
  $others finish
  return $found
}

# Reference pins of the port delays, as the timer holds them
proc budget_references {} {
  set handle [file tempfile file]
  close $handle
  write_sdc -no_timestamp $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  set references {}
  foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $name 1
  }
  set references [lsort [dict keys $references]]
  set inside [lsearch -all -inline -regexp $references {^u_lane[0-9]+/}]
  return [list $references $inside]
}

# Constraints, as sign-off reads them: tree built, clocks propagated, on-chip variation.
# Placed databases have no tree yet, and a clock net of some thousand sinks is then
# timed as one wire, so their estimates keep the clocks ideal, as the flows do there.
set clocks [input FLAT_CLOCKS]
if {$clocks ni {propagated ideal}} {
  stop "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
puts "$flat_tool: clocks $clocks"
read_parasitics
set sdc [input FLAT_SDC]
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# The top's port budgets count from the mean clock arrival at the top's own
# registers, as at the top's sign-off, where each lane is a macro. The lanes'
# clock entries are cut while the SDC measures that mean, so that their flops
# and SRAMs stay out of it.
set lane_clock_cells {}
foreach lane $lanes {
  foreach pin [inner_loads $lane/clk] {
    lappend lane_clock_cells [$pin instance]
  }
}
if {![llength $lane_clock_cells]} {
  stop "no cell inside the lanes is driven by their clk pins"
}
set_disable_timing $lane_clock_cells
if {[catch {uplevel #0 [list source $sdc]} message]} {
  stop "cannot read $sdc: $message"
}
unset_disable_timing $lane_clock_cells

# Every net is timed once before the SPEF is read again below, because a lane
# net that the SDC's queries left untimed came out with about twice its
# capacitance after the second read.
sta::worst_slack_cmd max
lassign [budget_references] references inside
puts "$flat_tool: port budgets count from [join $references {, }]"
if {[llength $inside]} {
  stop "port budgets count from a register inside a lane: [join $inside {, }]"
}
foreach clock [all_clocks] {
  if {$clocks eq "propagated" && ![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival queries keep each net's reduced model, so the parasitics are read again.
read_parasitics
lassign [unannotated_drivers] missing partial
if {[llength $missing]} {
  stop "[llength $missing] loaded nets without parasitics, among them [lrange $missing 0 4]"
}
if {[llength $partial]} {
  stop "[llength $partial] nets with parasitics for only some of their pins, among them [lrange $partial 0 4]"
}
puts "$flat_tool: linked cte_top with [llength [get_cells -hier *]] instances, every loaded net annotated"
