# Late clk arrival at every flop and SRAM clock pin through both levels, flat, one mode and corner a session

set flat_tool clock_insertion
source [file join [file dirname [info script]] flat_session.tcl]

set limit [input INSERTION_LIMIT]
set reports [input FLAT_REPORTS]
file mkdir $reports

# An ideal clock has no insertion to measure, so it can never pass.
if {$clocks ne "propagated"} {
  stop "$context: clocks are ideal, so there is no tree to measure"
}
set clock [get_clocks -quiet clk]
if {$clock eq "" || ![$clock is_propagated]} {
  stop "$context: clk is not a propagated clock"
}

# Latest arrival of a rising clk edge at a pin, in ns. The SDC's late derate is
# on the clock path here, since the analysis is on-chip variation.
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\S+ clk \^ \(clock prop\)} [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc level {pin} {
  return [expr {[regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane] ? $lane : "top"}]
}

# Buffers and inverters between the clk port and a pin, counted by level.
# Other cells on the way (clock gates) are passed through their clock input.
array set buffers_before {}
proc buffers_to {pin} {
  set driver ""
  set net [$pin net]
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && ![$other is_hierarchical]} {
        set driver $other
      }
    }
    $pins finish
  }
  if {$driver eq ""} {
    stop "no driver found for the clock net at [get_full_name $pin]"
  }
  if {[$driver is_top_level_port]} {
    return {}
  }
  set key [get_full_name $driver]
  if {[info exists ::buffers_before($key)]} {
    return $::buffers_before($key)
  }
  set inst [$driver instance]
  set cell [$inst liberty_cell]
  set found {}
  set inputs [$inst pin_iterator]
  while {[$inputs has_next]} {
    set input [$inputs next]
    if {[$input is_load] && [sta::is_clock $input]} {
      set found [buffers_to $input]
      break
    }
  }
  $inputs finish
  if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
    dict incr found [level $driver]
  }
  set ::buffers_before($key) $found
  return $found
}

# Sinks: register clock pins other than clock gates, and the SRAM clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set libcell [$inst liberty_cell]
  if {[string match *lgcp* [$libcell name]]} {
    continue
  }
  lappend sinks $pin
}
foreach sram [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13*" *] {
  foreach name {A_CLK B_CLK} {
    set pin [sta::find_pin [get_full_name $sram]/$name]
    if {$pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

# Arrivals count from the clk pin.
sta::worst_slack_cmd max
set port_arrival [late_arrival [sta::find_pin clk]]
if {$port_arrival eq ""} {
  stop "$context: no clk arrival at the clk port"
}
puts [format "%s: %s arrival at the clk pin %.3f ns, taken off every figure" \
        $flat_tool $context $port_arrival]

set handle [open $reports/sinks.csv w]
puts $handle "level,sink,cell,arrival_ns,top_buffers,lane_buffers"
set arrivals {}
set unbuilt {}
set unclocked 0
foreach pin $sinks {
  set time [late_arrival $pin]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  set time [expr {$time - $port_arrival}]
  set where [level $pin]
  set counts [buffers_to $pin]
  set top_buffers [expr {[dict exists $counts top] ? [dict get $counts top] : 0}]
  set lane_buffers [expr {$where ne "top" && [dict exists $counts $where] ? [dict get $counts $where] : 0}]
  puts $handle [format "%s,%s,%s,%.4f,%d,%d" $where [get_full_name $pin] \
                  [[[$pin instance] liberty_cell] name] $time $top_buffers $lane_buffers]
  if {$top_buffers == 0} {
    dict incr unbuilt top
  }
  if {$where ne "top" && $lane_buffers == 0} {
    dict incr unbuilt $where
  }
  dict lappend arrivals $where [list $time [get_full_name $pin]]
}
close $handle
puts "$flat_tool: $context [expr {[llength $sinks] - $unclocked}] clk sinks ([llength $sinks] register and SRAM clock pins, $unclocked on other clocks)"

# Each lane's clock pin: arrival at the top's cell that drives it, and at the
# first cells inside the lane
proc lane_entry {lane} {
  set driver ""
  set times {}
  set net [[sta::find_pin $lane/clk] net]
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical]} {
      continue
    }
    if {[$other is_driver]} {
      set driver [list [get_full_name $other] [expr {[late_arrival $other] - $::port_arrival}]]
    } elseif {[$other is_load] && [string match $lane/* [get_full_name $other]]} {
      lappend times [expr {[late_arrival $other] - $::port_arrival}]
    }
  }
  $pins finish
  return [list $driver [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The tree of each level. A sink that no clock buffer of its own level or of the
# top reaches hangs on an unbuilt tree, and its arrival means nothing.
set failures {}
set sink_count [expr {[llength $sinks] - $unclocked}]
set top_built [expr {![dict exists $unbuilt top]}]
if {!$top_built} {
  puts "$flat_tool: $context top tree not built, [dict get $unbuilt top] of $sink_count clk sinks have no clock buffer in the top"
  lappend failures "top tree not built"
}

# Worst sinks of every level whose trees are built
set built {}
foreach where {top u_lane0 u_lane1 u_lane2 u_lane3} {
  if {![dict exists $arrivals $where]} {
    lappend failures "$where has no clk sink with an arrival"
    continue
  }
  set ranked [lsort -real -decreasing -index 0 [dict get $arrivals $where]]
  set count [llength $ranked]
  set earliest 0.0
  if {$where ne "top" && $top_built} {
    lassign [lane_entry $where] driver earliest latest
    puts [format "\n%s: %s %s clock pin driven by %s at %.3f ns, first cells inside at %.3f to %.3f ns" \
            $flat_tool $context $where {*}$driver $earliest $latest]
  }
  if {$where ne "top" && [dict exists $unbuilt $where]} {
    puts "$flat_tool: $context $where lane tree not built, [dict get $unbuilt $where] of $count sinks have no clock buffer in the lane"
    lappend failures "$where tree not built"
    continue
  }
  if {!$top_built} {
    continue
  }
  lappend built $where
  puts [format "%s: %s %s, %d sinks, latest %.3f ns, earliest %.3f ns" $flat_tool $context $where $count \
          [lindex $ranked 0 0] [lindex $ranked end 0]]
  if {$where eq "top"} {
    puts [format "    %8s  %s" "from clk" sink]
  } else {
    puts [format "    %8s  %8s  %s" "from clk" "in lane" sink]
  }
  foreach sink [lrange $ranked 0 4] {
    lassign $sink time name
    if {$where eq "top"} {
      puts [format "    %8.3f  %s" $time $name]
    } else {
      puts [format "    %8.3f  %8.3f  %s" $time [expr {$time - $earliest}] $name]
    }
  }
}

# The latest sink of every level whose tree is built
set latest ""
foreach where $built {
  set sink [lindex [lsort -real -decreasing -index 0 [dict get $arrivals $where]] 0]
  if {$latest eq "" || [lindex $sink 0] > [lindex $latest 0]} {
    set latest $sink
  }
}
if {$latest ne ""} {
  set scope [expr {[llength $built] == 5 ? "" : " where the tree is built ([join $built {, }])"}]
  puts [format "\n%s: %s latest sink%s %.3f ns (%s), limit %.2f ns" $flat_tool $context $scope {*}$latest $limit]
  if {[lindex $latest 0] > $limit} {
    lappend failures [format "latest sink %.3f ns over %.2f ns" [lindex $latest 0] $limit]
  }
}
if {[llength $failures]} {
  puts "$flat_tool: FAIL $context: [join $failures {; }]"
  exit 1
}
puts "$flat_tool: PASS $context"
