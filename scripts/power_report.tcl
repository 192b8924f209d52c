# Power of the flat top by part for the idle and sustained windows, at one corner

proc fail {message} {
  puts "POWER-REPORT FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] idle_power_session.tcl]

set lanes [lsort [lmap lane $lanes {get_full_name $lane}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  fail "lane instances are '$lanes', not u_lane0 to u_lane3"
}

# Part of every leaf cell: its scope (a lane or the top), and SRAM, clock tree or logic.
# A cell is in the clock tree when each of its outputs is a clock pin, as report_power
# counts its Clock group, which the sums are held to below.
set scopes [concat $lanes top]
set cells_of [dict create]
set drivers [llength [all_inputs]]
foreach inst [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set name [get_full_name $inst]
  set scope [lindex [split $name /] 0]
  if {$scope ni $lanes} {
    set scope top
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  incr drivers [llength $outputs]
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    set part sram
  } else {
    set part [expr {[llength $outputs] > 0 ? "clock" : "logic"}]
    foreach pin $outputs {
      if {![sta::is_clock $pin]} {
        set part logic
        break
      }
    }
  }
  dict lappend cells_of $scope,$part $inst
}

# Parasitic coverage over every driver: leaf outputs and the top's inputs
report_parasitic_annotation -report_unannotated > $::env(POWER_OUT)/parasitics.txt
set stream [open $::env(POWER_OUT)/parasitics.txt]
set missing 0
set counted 0
foreach line [split [read $stream] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr missing $count
    incr counted
  }
}
close $stream
if {$counted != 2} {
  fail "no driver counts in the parasitic annotation report"
}
set annotated [expr {100.0 * ($drivers - $missing) / $drivers}]
puts [format "parasitics: %d of %d drivers fully annotated (%.1f%%)" [expr {$drivers - $missing}] $drivers $annotated]
if {$annotated < 95.0} {
  fail [format "parasitics cover only %.1f%% of the drivers" $annotated]
}

set scene [sta::cmd_scene]
set figures [open $::env(POWER_OUT)/figures.csv w]
puts $figures "run,scope,figure,mW"
foreach {run saif} $::env(POWER_ACTIVITY) {
  read_saif -scope $::env(POWER_SCOPE) $saif

  # Activity coverage
  report_activity_annotation > $::env(POWER_OUT)/$run.activity.txt
  set stream [open $::env(POWER_OUT)/$run.activity.txt]
  set text [read $stream]
  close $stream
  set counts [dict create]
  foreach {-> source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $text] {
    dict set counts $source $count
  }
  if {![dict exists $counts unannotated] || [dict size $counts] < 2} {
    fail "unreadable activity annotation report for the $run run"
  }
  set pins 0
  dict for {source count} $counts {
    incr pins $count
  }
  set active [expr {100.0 * ($pins - [dict get $counts unannotated]) / $pins}]
  puts $figures [format "%s,all,activity_pct,%.2f" $run $active]
  if {$active < 95.0} {
    fail [format "only %.1f%% of the pins have activity in the %s run" $active $run]
  }

  # Sums by scope and part, in mW
  set sums [dict create]
  foreach scope $scopes {
    foreach part {logic clock sram} {
      foreach figure {internal switching leakage} {
        dict set sums $scope,$part,$figure 0.0
      }
      if {![dict exists $cells_of $scope,$part]} {
        continue
      }
      foreach inst [dict get $cells_of $scope,$part] {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        dict set sums $scope,$part,internal [expr {[dict get $sums $scope,$part,internal] + 1e3 * $internal}]
        dict set sums $scope,$part,switching [expr {[dict get $sums $scope,$part,switching] + 1e3 * $switching}]
        dict set sums $scope,$part,leakage [expr {[dict get $sums $scope,$part,leakage] + 1e3 * $leakage}]
      }
    }
  }

  # Figures by scope: the standard cells by kind, their clock tree, their logic, and the SRAMs
  set run_figures [dict create]
  foreach scope $scopes {
    dict set run_figures $scope,clock 0.0
    dict set run_figures $scope,sram 0.0
    foreach figure {internal switching leakage} {
      set logic [dict get $sums $scope,logic,$figure]
      set clock [dict get $sums $scope,clock,$figure]
      dict set run_figures $scope,$figure [expr {$logic + $clock}]
      dict set run_figures $scope,logic_$figure $logic
      dict set run_figures $scope,clock [expr {[dict get $run_figures $scope,clock] + $clock}]
      dict set run_figures $scope,sram [expr {[dict get $run_figures $scope,sram] + [dict get $sums $scope,sram,$figure]}]
    }
    foreach figure {internal switching leakage clock sram logic_internal logic_switching} {
      puts $figures [format "%s,%s,%s,%.6f" $run $scope $figure [dict get $run_figures $scope,$figure]]
    }
  }

  # Power that must not read zero. Clock trees and leakage draw in both runs, and every
  # SRAM leaks. The logic is judged under load alone, since at idle its flops are
  # gated or hold still.
  set checked {leakage clock}
  if {$run eq "load"} {
    lappend checked logic_internal logic_switching
  }
  set names {leakage "leakage power" clock "clock-tree power" sram "SRAM power"
    logic_internal "internal power of the logic" logic_switching "switching power of the logic"}
  foreach scope $scopes {
    foreach figure [expr {$scope eq "top" ? $checked : [concat $checked sram]}] {
      set value [dict get $run_figures $scope,$figure]
      if {!($value > 0.0)} {
        fail "[dict get $names $figure] of $scope reads [format %.6f $value] mW in the $run run"
      }
    }
  }

  # The sums against the tool's own groups
  report_power -digits 9 -format json > $::env(POWER_OUT)/$run.power.json
  set stream [open $::env(POWER_OUT)/$run.power.json]
  set group ""
  set reported [dict create]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*"(\w+)": \{$} $line -> group]} {
      continue
    }
    if {[regexp {^\s*"total": ([-0-9.eE+]+)$} $line -> value]} {
      dict set reported $group [expr {1e3 * $value}]
    }
  }
  close $stream
  foreach group {Clock Macro Total} {
    if {![dict exists $reported $group]} {
      fail "no $group power in report_power for the $run run"
    }
  }
  set clock 0.0
  set sram 0.0
  set total 0.0
  foreach scope $scopes {
    set clock [expr {$clock + [dict get $run_figures $scope,clock]}]
    set sram [expr {$sram + [dict get $run_figures $scope,sram]}]
    foreach figure {internal switching leakage} {
      set total [expr {$total + [dict get $run_figures $scope,$figure]}]
    }
  }
  set total [expr {$total + $sram}]
  foreach {group value} [list Clock $clock Macro $sram Total $total] {
    set tool [dict get $reported $group]
    if {abs($value - $tool) > 1e-3 * abs($tool) + 1e-6} {
      fail [format "%s power of the %s run sums to %.6f mW by cell, report_power gives %.6f" $group $run $value $tool]
    }
  }
  puts [format "%s: %.3f mW in all, %.3f mW of it in the SRAMs, %.3f mW in the clock tree, %.1f%% of the pins annotated" \
    $run $total $sram $clock $active]
}
close $figures
