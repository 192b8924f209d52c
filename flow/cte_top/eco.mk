# ORFS settings for the ECO on the routed top (eco.tcl), read through backend.mk

# Buffers every 1,400 um along a two-pin wire whose path round the lanes is
# 1.3 times its Manhattan length or more. The resizer's own best repeater
# spacing here is about 1,470 um (RSZ-0065). 1,500 um bounds any other
# wire, and up to three rounds of repair and routing follow the extracted
# slack.
export TOP_DETOUR_SPACING = 1400
export TOP_DETOUR_RATIO = 1.3
export TOP_ECO_WIRE_UM = 1500
export TOP_ECO_ROUNDS = 3
# buffer that an antenna-failing lane input gets beside its pin
export TOP_ECO_PIN_BUFFER = sg13g2_buf_4
