# Hand-off views of one level at one corner: its SPEF, and for the top its timing view and LEF

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir $out

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Constraints of the timing view
# The SDC gives every input a driving cell. It is read without them, as the lane's
# views are, because the timing model would count the clock port's driver into every arc.
set model [expr {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""}]
if {$model} {
  set ::clock_tree_built 1
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc $::env(HANDOFF_SDC)
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics, extracted as for the lane's views
# Cut resistances are the kit's high-end ones, since the technology LEF gives only
# Cont's, and capacitance is scaled by corner as the sign-off parasitics are.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
set spef $out/${design}_$corner.spef
write_spef $spef

if {!$model} {
  exit
}

# Timing view and abstract
# extract_parasitics alone annotates nothing for the timer, so the SPEF is read back.
read_spef $spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
