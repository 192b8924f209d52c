# Timing estimates used before the clock tree exists

# SRAM clock pins of every macro instance
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {A_CLK B_CLK} {
      lappend pins [sta::find_pin "[$inst getName]/$name"]
    }
  }
  return $pins
}

# The SRAM clocks are to arrive some ns ahead of the flops' clock. Before the
# tree exists, the flops get that much ideal latency and the SRAM clock pins
# none. The result is an estimate of the built tree.
proc estimate_early_sram_clock {clock_name ahead} {
  set_clock_latency $ahead [get_clocks $clock_name]
  set_clock_latency 0.0 [sram_clock_pins]
  utl::info FLW 950 "estimate: SRAM clocks $ahead ns ahead of the flops on $clock_name"
}
