# Global-route overflow by region: each strip, its stretch east of the lanes'
# pins (the bus cut that sized the strips), the channels and margins, and the lanes
# The router lists every routing cell that it leaves over capacity in its
# congestion report; with none left, it writes no report. This runs in a
# session of its own after global routing, so that a failed route is reported too.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]

set lanes {}
set pins_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend lanes [lmap side {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $side]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pins_east [expr {max($pins_east, [ord::dbu_to_microns [[$iterm getBBox] xMax]])}]
    }
  }
}

proc region_of {x y} {
  upvar height height lanes lanes pins_east pins_east
  set east [expr {$x > $pins_east ? ", east of the lane pins" : ""}]
  if {$y > $height - $::env(TOP_NORTH_STRIP_HEIGHT)} {
    return "north strip$east"
  }
  if {$y < $::env(TOP_SOUTH_STRIP_HEIGHT)} {
    return "south strip$east"
  }
  foreach lane $lanes {
    lassign $lane x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return "over a lane"
    }
  }
  return "channels and margins"
}

set cells {}
set overflow {}
foreach name {"north strip" "north strip, east of the lane pins" "south strip" \
                "south strip, east of the lane pins" "channels and margins" "over a lane"} {
  dict set cells $name 0
  dict set overflow $name 0
}
# The final report; when the route failed without one, the last one that the
# router wrote between its iterations
set report $::env(REPORTS_DIR)/congestion.rpt
if {![file exists $report]} {
  set report ""
  if {[info exists ::env(TOP_ROUTE_FAILED)]} {
    foreach step [glob -nocomplain $::env(REPORTS_DIR)/congestion-*.rpt] {
      if {$report eq "" || [file mtime $step] > [file mtime $report]} {
        set report $step
      }
    }
  }
}
if {$report ne ""} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pattern {overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
  foreach {match amount x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set name [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict incr cells $name
    dict incr overflow $name $amount
  }
}

utl::teeFileBegin $::env(REPORTS_DIR)/5_1_grt_strips.rpt
puts "Global-route overflow by region (routing cells over capacity, tracks over)"
puts "from [expr {$report eq "" ? "no congestion report: none left" : [file tail $report]}]"
puts [format "%-38s %8s %10s" region cells overflow]
dict for {name count} $cells {
  puts [format "%-38s %8d %10d" $name $count [dict get $overflow $name]]
}
utl::teeFileEnd
if {[tcl::mathop::+ {*}[dict values $overflow]] > 0} {
  utl::error FLW 982 "global route leaves overflow, see [file tail $::env(REPORTS_DIR)]/5_1_grt_strips.rpt"
}
