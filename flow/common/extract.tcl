# Parasitic extraction as sign-off reads it
# The technology LEF gives only Cont's cut resistance, so the cuts take the
# kit's high-end values (its Magic extraction rules, the resistance corner
# that goes with slow). Capacitance is scaled by corner as the sign-off
# parasitics are (slow 1.12, fast 0.88, typical 1.0 of the rules' nominal).
# extract_parasitics alone annotates nothing for the timer, so the SPEF is
# written and read back by the caller.
proc extract_spef {corner spef} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
}
