# Diodes at macro inputs for a stricter reading of the antenna rule
# Sourced by the ECO after eco_rounds.tcl, whose procs it uses.

# Own metal and gate area of each macro input pin, from the macros' LEFs
proc antenna_macro_pins {} {
  set pins {}
  foreach lef $::env(ADDITIONAL_LEFS) {
    set handle [open $lef]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {ANTENNAPARTIALMETALAREA\s+([\d.]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        dict set pins $macro/$pin metal $layer $area
      } elseif {[regexp {ANTENNAGATEAREA\s+([\d.]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        dict set pins $macro/$pin gate $area
        dict set pins $macro/$pin gate_layer $layer
      }
    }
    close $handle
  }
  return $pins
}

# Ratio of one macro pin as a deck reads it that credits a diode only on
# the layers where it already joins the wire
# OpenROAD's antenna check leaves out the metal inside a macro (its LEF's
# ANTENNAPARTIALMETALAREA). At an SRAM's read-address pin that is about
# 14 um2 of Metal2 on a gate of 0.2 um2, a ratio near 70. An address net
# shared by two stacked SRAMs runs over 200 um on Metal2 or Metal4 between
# them and joins its driver only on a higher layer, so the check passed at
# 194 a pin that such a deck reads as 264.
# The check's report gives each metal layer's partial ratio and its
# cumulative limit, which rises above the plain limit once a diffusion of
# 0.16 um2 or more (a driver or a diode) joins the wire at that layer. A
# layer without one adds its partial ratio and the pin's own metal there.
# Own metal below the layer through which the macro reaches its gate joins
# the gate only above, so it counts for none of the gate's layers.
proc antenna_strict_ratio {iterm own limit report} {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set tech [ord::get_db_tech]
  set gate [dict get $own gate]
  set gate_level [[$tech findLayer [dict get $own gate_layer]] getRoutingLevel]
  set metal [dict filter [dict get $own metal] script {layer area} {
    expr {[[$tech findLayer $layer] getRoutingLevel] >= $gate_level}
  }]

  set found 0
  set current 0
  set layer ""
  set partial ""
  set ratio 0.0
  set seen {}
  foreach line [split $report \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set current [expr {$name eq $pin_name}]
      set found [expr {$found || $current}]
      set layer ""
    } elseif {!$current} {
      continue
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set partial ""
    } elseif {$partial eq "" && [regexp {Partial area ratio:\s+([\d.]+)} $line -> partial]} {
      continue
    } elseif {[regexp {Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> required]} {
      if {[[$tech findLayer $layer] getType] ne "ROUTING"} {
        continue
      }
      lappend seen $layer
      if {$required > $limit} {
        continue
      }
      set ratio [expr {$ratio + ($partial eq "" ? 0.0 : $partial)}]
      if {[dict exists $metal $layer]} {
        set ratio [expr {$ratio + [dict get $metal $layer] / $gate}]
      }
    }
  }
  if {!$found || $seen eq {}} {
    utl::error FLW 942 "no antenna report read for $pin_name on [[$iterm getNet] getName]"
  }

  # Own metal on layers that the net's wire leaves unused
  dict for {layer area} $metal {
    if {$layer ni $seen} {
      set ratio [expr {$ratio + $area / $gate}]
    }
  }
  return $ratio
}

# Macro input pins within the margin (percent) of the limit, each with its ratio
# The check's two summary messages are suppressed while the thousand or so
# nets are read, because the logger stops printing a message after its
# thousandth time, and the ECO's own antenna rounds would then go unlogged.
proc antenna_strict_pins {limit margin} {
  set own [antenna_macro_pins]
  set reports {}
  set pins {}
  utl::suppress_message ANT 1
  utl::suppress_message ANT 2
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![dict exists $own $key gate]} {
        continue
      }
      set net_name [[$iterm getNet] getName]
      if {[[$iterm getNet] getWire] eq "NULL"} {
        utl::warn FLW 943 "$key on $net_name has no routed wire to judge"
        continue
      }
      if {![dict exists $reports $net_name]} {
        utl::redirectStringBegin
        check_antennas -verbose -net $net_name
        dict set reports $net_name [utl::redirectStringEnd]
      }
      set ratio [antenna_strict_ratio $iterm [dict get $own $key] $limit [dict get $reports $net_name]]
      if {$ratio > $limit * (1.0 - $margin / 100.0)} {
        lappend pins [list $iterm $ratio]
        utl::info FLW 944 [format "%s/%s on %s: strict antenna ratio %.1f" [$inst getName] \
                             [[$iterm getMTerm] getName] $net_name $ratio]
      }
    }
  }
  utl::unsuppress_message ANT 1
  utl::unsuppress_message ANT 2
  return $pins
}

# A diode beside each pin, then the touched nets routed again
# The diode starts just outside the macro edge nearest the pin, and
# legalization moves it to the first free site beyond the halo. Its wire
# to the pin is a few microns long and normally joins below the net's long
# run, however the net is routed again. A second search after the repair
# shows any pin where it did not.
proc antenna_strict_repair {pins} {
  if {$pins eq {}} {
    return
  }
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode getWidth]
  set height [$diode getHeight]
  remove_fillers
  set pins_before [eco_net_pins]
  set masters_before [eco_masters]
  global_route -start_incremental

  set count 0
  foreach pin $pins {
    set iterm [lindex $pin 0]
    set macro [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set sides [list \
      [expr {$y - [$macro yMin]}] [list [expr {$x - $width / 2}] [expr {[$macro yMin] - $height}]] \
      [expr {[$macro yMax] - $y}] [list [expr {$x - $width / 2}] [$macro yMax]] \
      [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $width}] [expr {$y - $height / 2}]] \
      [expr {[$macro xMax] - $x}] [list [$macro xMax] [expr {$y - $height / 2}]]]
    set location [lindex [lsort -stride 2 -integer -index 0 $sides] 1]

    while {[$block findInst antenna_strict_$count] ne "NULL"} {
      incr count
    }
    set inst [odb::dbInst_create $block $diode antenna_strict_$count]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    utl::info FLW 945 "[$inst getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  global_connect
  eco_reroute $pins_before [eco_legalize $masters_before]
}
