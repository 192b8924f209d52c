# Setup and hold of cte_top flat with its four lanes, one mode and corner a session

set flat_tool flat_timing
source [file join [file dirname [info script]] flat_session.tcl]

set reports [input FLAT_REPORTS]
file mkdir $reports

proc ns {seconds} {
  if {abs($seconds) > 1e-3} {
    return "none"
  }
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Worst slack and total negative slack
set failed {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  puts [format "%s: %s %-5s worst %8s ns  TNS %9s ns  failing endpoints %d" \
          $flat_tool $context $check [ns $worst] [ns $total] $count]
  if {$worst < 0} {
    lappend failed "$check [ns $worst] ns"
  }
}

proc clock_name {path_end} {
  set clock [$path_end target_clk]
  return [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
}

# The register's clock pin or the input port that launches the path
proc startpoint {path_end} {
  set start ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {$start ne "" && ![sta::is_clock $pin]} {
      break
    }
    set start $pin
    if {![sta::is_clock $pin]} {
      break
    }
  }
  return [get_full_name $start]
}

# Worst paths, one an endpoint
foreach {check side} {setup max hold min} {
  puts "\n$flat_tool: $context worst $check paths (ns)"
  puts [format "  %8s  %-6s %-60s %s" slack clock startpoint endpoint]
  set path_ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 9] {
    set start [startpoint $path_end]
    puts [format "  %8s  %-6s %-60s %s" [ns [$path_end slack]] [clock_name $path_end] \
            $start [get_full_name [$path_end pin]]]
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/$check.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
# With no violator OpenSTA writes nothing, and the hand-off check refuses an
# empty report (it may be a crash): say so in the report instead
if {[file size $reports/electrical.rpt] == 0} {
  set handle [open $reports/electrical.rpt w]
  puts $handle "max slew, max capacitance, max fanout: no violators"
  close $handle
}
check_setup -verbose > $reports/check_setup.rpt

# Worst slack through each bit of every lane pin, for the budget table. Every
# path through a pin passes the loads on the far side of the lane boundary, so
# the worst of their slacks is the worst path through the pin.
#
# The rebudget needs each side of the boundary on its own, so a row also gives
# the arrival and required time where the path enters or leaves the lane, and
# the instance's budget reference: the mean clock arrival at its registers,
# midway between early and late, without the SRAMs, as the lane's own SDC
# measures it. The boundary is the lane's first cell behind an input and the
# lane's driver of an output, so the short stub of lane wire to the pin counts
# outside. A required time is taken per load and edge as slack plus arrival.
if {[info exists ::env(FLAT_PIN_SLACKS)] && $::env(FLAT_PIN_SLACKS) ne ""} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    stop "$context: the SDC did not source the clock arrival helper, so there is no budget reference"
  }
  set memories [lmap cell [get_lib_cells */*] {
    if {![get_property $cell is_memory]} continue
    get_name $cell
  }]
  set sums {}
  set counts {}
  dict for {clock pins} [::clock_arrival::latencies $memories] {
    if {$clock ne "clk"} {
      continue
    }
    dict for {pin corners} $pins {
      if {![regexp {^(u_lane[0-9]+)/} [get_full_name $pin] -> lane]} {
        continue
      }
      dict set sums $lane [expr {([dict exists $sums $lane] ? [dict get $sums $lane] : 0.0) + [lindex $corners 1]}]
      dict incr counts $lane
    }
  }
  foreach lane $lanes {
    if {![dict exists $counts $lane]} {
      stop "$context: clk reaches no register of $lane"
    }
    dict set reference $lane [format %.4f [sta::time_sta_ui [expr {[dict get $sums $lane] / [dict get $counts $lane]}]]]
    puts "$flat_tool: $context $lane budget reference [dict get $reference $lane] ns ([dict get $counts $lane] registers)"
  }
  set period [format %.4f [sta::time_sta_ui [[get_clocks clk] period]]]

  # An unreached pin reads INF, which gives no figure.
  proc number {pin property} {
    set value [get_property $pin $property]
    return [expr {[regexp {^-?[0-9.]+([eE][-+]?[0-9]+)?$} $value] ? $value : ""}]
  }

  set entries {}
  set boundary {}
  set handle [open $::env(FLAT_PIN_SLACKS) w]
  puts $handle "instance,pin,direction,setup_ns,hold_ns,reference_ns,period_ns,setup_arrival_ns,setup_required_ns,hold_arrival_ns,hold_required_ns"
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      set name [get_name $pin]
      if {[regexp {^(clk|scan_)} $name]} {
        continue
      }
      set direction [get_property $pin direction]
      set worst {max "" min ""}
      set arrival {max "" min ""}
      set required {max "" min ""}
      set net [$pin net]
      set loads {}
      set driver ""
      set others [expr {$net eq "NULL" ? "" : [$net connected_pin_iterator]}]
      while {$others ne "" && [$others has_next]} {
        set other [$others next]
        if {[$other is_hierarchical]} {
          continue
        }
        set inside [string match "$lane/*" [get_full_name $other]]
        if {[$other is_load] && $inside == ($direction eq "input")} {
          lappend loads $other
        }
        if {[$other is_driver] && $inside && $direction eq "output"} {
          set driver $other
        }
      }
      if {$others ne ""} {
        $others finish
      }
      if {$direction eq "input"} {
        foreach other $loads {
          dict set entries $other [list $lane $name]
        }
        dict set boundary "$lane/$name" $loads
      } elseif {$driver ne ""} {
        dict set boundary "$lane/$name" [list $driver]
      }
      foreach other $loads {
        set from [expr {$driver eq "" ? $other : $driver}]
        foreach side {max min} {
          set slack [number $other slack_$side]
          if {$slack ne "" && ([dict get $worst $side] eq "" || $slack < [dict get $worst $side])} {
            dict set worst $side $slack
          }
          foreach edge {rise fall} {
            set time [number $from arrival_${side}_$edge]
            set edge_slack [number $other slack_${side}_$edge]
            if {$time eq "" || $edge_slack eq ""} {
              continue
            }
            set need [expr {$side eq "max" ? $time + $edge_slack : $time - $edge_slack}]
            if {[dict get $arrival $side] eq ""} {
              dict set arrival $side $time
              dict set required $side $need
            } elseif {$side eq "max"} {
              dict set arrival $side [expr {max([dict get $arrival $side], $time)}]
              dict set required $side [expr {min([dict get $required $side], $need)}]
            } else {
              dict set arrival $side [expr {min([dict get $arrival $side], $time)}]
              dict set required $side [expr {max([dict get $required $side], $need)}]
            }
          }
        }
      }
      set times [lmap value [list [dict get $arrival max] [dict get $required max] [dict get $arrival min] [dict get $required min]] {
        expr {$value eq "" ? "" : [format %.4f $value]}
      }]
      puts $handle [join [list $lane $name $direction [dict get $worst max] [dict get $worst min] \
        [dict get $reference $lane] $period {*}$times] ,]
    }
  }
  close $handle

  # A path that leaves one lane and enters another crosses two budgets, so its
  # top part cannot be told from the pin figures. For every such pair of pins
  # the worst path through both is written, and for each of those pins the
  # worst path through it that starts or ends at the top, as the timer's JSON.
  proc lane_name {pin} {
    return [expr {[regexp {^(u_lane[0-9]+)/} [get_full_name $pin] -> lane] ? $lane : ""}]
  }
  proc path_json {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format json
    return [string trim [sta::redirect_string_end]]
  }
  proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
  }
  proc names {pins} {
    return "\[[join [lmap pin $pins {quote [get_full_name $pin]}] {, }]\]"
  }
  proc record {fields report} {
    set words [lmap {key value} $fields {
      string cat [quote $key] ": " [expr {[string index $value 0] eq "\[" ? $value : [quote $value]}]
    }]
    return "\{[join [list {*}$words "\"report\": $report"] {, }]\}"
  }
  set records {}
  set joined {}
  dict for {source pins} $boundary {
    lassign [split $source /] lane name
    if {[get_property [get_pins $source] direction] ne "output"} {
      continue
    }
    set driver [lindex $pins 0]
    set reached {}
    foreach pin [get_fanout -from $driver -flat] {
      if {[dict exists $entries $pin]} {
        lassign [dict get $entries $pin] other port
        if {$other ne $lane} {
          dict set reached "$other/$port" 1
        }
      }
    }
    foreach target [dict keys $reached] {
      lassign [split $target /] other port
      foreach {check side} {setup max hold min} {
        set report [path_json -path_delay $side -through $driver -through [dict get $boundary $target]]
        if {$report eq "" || ![string match *slack* $report]} {
          continue
        }
        lappend records [record [list kind join check $check from_lane $lane from_pin $name \
          from_cells [names [list $driver]] to_lane $other to_pin $port \
          to_cells [names [dict get $boundary $target]]] $report]
      }
      dict set joined $source 1
      dict set joined $target 1
    }
  }
  dict for {pin _} $joined {
    lassign [split $pin /] lane name
    set cells [dict get $boundary $pin]
    if {[get_property [get_pins $pin] direction] eq "input"} {
      set starts [lmap start [get_fanin -to $cells -flat -startpoints_only] {
        if {[lane_name $start] ne ""} continue
        expr {[$start is_top_level_port] ? $start : [$start instance]}
      }]
      set limits [list -from $starts -through $cells]
    } else {
      set ends [lmap end [get_fanout -from $cells -flat -endpoints_only] {
        if {[lane_name $end] ne ""} continue
        set end
      }]
      set limits [list -through $cells -to $ends]
    }
    if {![llength [lindex $limits 1]] || ![llength [lindex $limits end]]} {
      continue
    }
    foreach {check side} {setup max hold min} {
      set report [path_json -path_delay $side {*}$limits]
      if {$report eq "" || ![string match *slack* $report]} {
        continue
      }
      lappend records [record [list kind alone check $check lane $lane pin $name cells [names $cells]] $report]
    }
  }
  set handle [open [file rootname $::env(FLAT_PIN_SLACKS)]_joins.json w]
  puts $handle "\[\n[join $records ",\n"]\n\]"
  close $handle
  puts "$flat_tool: $context [dict size $joined] lane pins joined to another lane through the top"
}

if {[llength $failed]} {
  puts "\n$flat_tool: FAIL $context: [join $failed {, }]"
  exit 1
}
puts "\n$flat_tool: PASS $context"
