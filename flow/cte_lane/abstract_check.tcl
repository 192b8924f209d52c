# Timing views: every output's clock-to-output must be shorter in the fast
# view than in the slow one, or the fast view carries the slow corner's arcs

proc lane_clock_to_output {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set delays {}
  set starts [regexp -all -indices -inline {\n    pin\("[^"]+"\)} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set body [string range $text [lindex $starts $i 0] [lindex $starts [expr {$i + 1}] 0]]
    regexp {pin\("([^"]+)"\)} $body -> pin
    if {[string first "direction : output;" $body] < 0} {
      continue
    }
    if {[regexp {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} $body -> delay]} {
      dict set delays $pin $delay
    }
  }
  return $delays
}

set slow [lane_clock_to_output $::env(LANE_ABSTRACT_DIR)/cte_lane_slow.lib]
set fast [lane_clock_to_output $::env(LANE_ABSTRACT_DIR)/cte_lane_fast.lib]
if {[dict size $slow] == 0 || [dict size $slow] != [dict size $fast]} {
  utl::error FLW 980 "clock-to-output arcs: [dict size $slow] in the slow view, [dict size $fast] in the fast view"
}
set worst_ratio 0.0
dict for {pin slow_delay} $slow {
  set ratio [expr {[dict get $fast $pin] / $slow_delay}]
  if {$ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst_pin $pin
  }
}
set line [format "%s clock-to-output %.3f ns fast, %.3f ns slow (ratio %.2f, the highest of %d outputs)" \
            $worst_pin [dict get $fast $worst_pin] [dict get $slow $worst_pin] $worst_ratio [dict size $slow]]
if {$worst_ratio >= 1.0} {
  utl::error FLW 981 "fast view not faster: $line"
}
utl::info FLW 982 $line
