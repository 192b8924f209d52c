# Placed lane timing at one corner: worst paths, their depth, SRAM hold margins

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/estimates.tcl

set corner $::env(LANE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LANE_CONSTRAINTS_DIR)/cte_lane_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeFileBegin $::env(LANE_REPORT)
puts "Placed cte_lane, func mode, $corner corner, parasitics from placement"

# summary on ideal clocks, then with the SRAM clocks 1.0 ns early
puts "\nIdeal clocks, all sinks at one latency"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

puts "\nEstimate: flops at 1.0 ns ideal latency, SRAM clock pins at 0 (no clock tree yet)"
estimate_early_sram_clock clk 1.0
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Logic depth: the cells between launch and capture, registers and ports aside.
# A path lists its pins from the endpoint back.
proc path_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set cells {}
  set last ""
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$name ne $last} {
      lappend cells [list $name [[$inst cell] name]]
      set last $name
    }
  }
  set first [expr {[[lindex $pins 0] is_top_level_port] ? 0 : 1}]
  set final [expr {[[lindex $pins end] is_top_level_port] ? "end" : "end-1"}]
  return [lrange $cells $first $final]
}

# worst setup paths with distinct endpoints, every path group
puts "\nWorst setup paths (depth: cells between launch and capture)"
puts [format "%-8s %-6s %-50s %s" slack depth startpoint endpoint]
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange [lsort -command {apply {{a b} {
  expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}}}} $path_ends] 0 19]
foreach path_end $path_ends {
  set cells [path_cells $path_end]
  puts [format "%-8.3f %-6d %-50s %s" [expr {[$path_end slack] * 1e9}] [llength $cells] \
          [get_full_name [lindex [[$path_end path] pins] end]] [get_full_name [$path_end pin]]]
}
puts "\nCells of the five worst"
foreach path_end [lrange $path_ends 0 4] {
  set masters [lmap cell [path_cells $path_end] {lindex $cell 1}]
  puts "[get_full_name [$path_end pin]]: [join $masters { }]"
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3

# SRAM inputs before hold repair
puts "\nHold at SRAM inputs, before any hold repair (estimate: SRAM clocks 1.0 ns early)"
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK $name]} {
      lappend sram_inputs [sta::find_pin "[$inst getName]/$name"]
    }
  }
}
set worst {}
foreach path_end [find_timing_paths -path_delay min -to $sram_inputs -group_path_count [llength $sram_inputs] -endpoint_path_count 1] {
  set pin [$path_end pin]
  regsub {\[\d+\]$} [get_name $pin] {} group
  set slack [expr {[$path_end slack] * 1e9}]
  set key "[get_name [$pin instance]] $group"
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
puts [format "%-40s %-10s %s" instance pins "worst hold slack (ns)"]
dict for {key slack} $worst {
  puts [format "%-40s %-10s %.3f" {*}$key $slack]
}
report_checks -path_delay min -to $sram_inputs -group_path_count 2 -digits 3
utl::teeFileEnd
