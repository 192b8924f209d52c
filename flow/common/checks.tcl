# Flow checks that stop a run with an error

# Every name in an SDC must match an object. OpenSTA only warns, so the file
# is read again here and any "not found" warning ends the run.
proc check_sdc_matches {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set text [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $text]
  if {[llength $misses] > 0} {
    utl::error FLW 901 "[llength $misses] names in $sdc_file match nothing: [lindex $misses 0]"
  }
  utl::info FLW 902 "every name in [file tail $sdc_file] matches"
}

# No unclocked register, unconstrained endpoint or port without a delay
proc check_constrained {} {
  utl::redirectStringBegin
  set clean [check_setup -verbose]
  set text [utl::redirectStringEnd]
  if {!$clean} {
    puts $text
    utl::error FLW 903 "check_setup is not clean: [lindex [split [string trim $text] \n] 0]"
  }
  utl::info FLW 904 "check_setup is clean"
}

# Every supply pin of every instance sits on a supply net of its own kind
proc check_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 905 "[llength $missing] supply pins are not on a supply net, first [lindex $missing 0]"
  }
  utl::info FLW 906 "every supply pin is connected"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
proc check_macro_placement {orientation_rule} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    set wanted [{*}$orientation_rule $inst]
    if {[$inst getOrient] ne $wanted} {
      lappend faults "$name is [$inst getOrient], not $wanted"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "macro: $fault"
    }
    utl::error FLW 907 "illegal macro placement: [lindex $faults 0]"
  }
  utl::info FLW 908 "[llength $macros] macros placed legally"
}
