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
check_setup -verbose > $reports/check_setup.rpt

# Worst slack through each bit of every lane pin, for the budget table. Every
# path through a pin passes the loads on the far side of the lane boundary, so
# the worst of their slacks is the worst path through the pin.
if {[info exists ::env(FLAT_PIN_SLACKS)] && $::env(FLAT_PIN_SLACKS) ne ""} {
  set handle [open $::env(FLAT_PIN_SLACKS) w]
  puts $handle "instance,pin,direction,setup_ns,hold_ns"
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      set name [get_name $pin]
      if {[regexp {^(clk|scan_)} $name]} {
        continue
      }
      set direction [get_property $pin direction]
      set worst {max "" min ""}
      set net [$pin net]
      set others [expr {$net eq "NULL" ? "" : [$net connected_pin_iterator]}]
      while {$others ne "" && [$others has_next]} {
        set other [$others next]
        if {![$other is_load] || [$other is_hierarchical]} {
          continue
        }
        set inside [string match "$lane/*" [get_full_name $other]]
        if {$inside != ($direction eq "input")} {
          continue
        }
        foreach side {max min} {
          set slack [get_property $other slack_$side]
          if {$slack eq "" || $slack eq "INF"} {
            continue
          }
          if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
            dict set worst $side $slack
          }
        }
      }
      if {$others ne ""} {
        $others finish
      }
      puts $handle "$lane,$name,$direction,[dict get $worst max],[dict get $worst min]"
    }
  }
  close $handle
}

if {[llength $failed]} {
  puts "\n$flat_tool: FAIL $context: [join $failed {, }]"
  exit 1
}
puts "\n$flat_tool: PASS $context"
