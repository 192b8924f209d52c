# Clock nets route without non-default rules
# The tree builder gives its nets double spacing, and the router then gave up
# the rule one net a round of 30 iterations in the corridor. Taking it off
# every clock net first lets global routing converge.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 985 "non-default rule taken off $count nets"

# Corridor capacity
# Every pin net and the corridor's own logic run upright on Metal2 and
# Metal4 between the SRAM columns. With the common 0.65 on Metal2, global
# routing of the clock-tree database stalled at about 400 overflows there, so
# the lane keeps half of Metal2's tracks for pin access instead.
set_global_routing_layer_adjustment Metal2 0.5
