# ORFS settings for the ECO on the routed top (eco.tcl), read through backend.mk

# Buffers every 1,400 um along a two-pin wire whose path round the lanes is
# 1.3 times its Manhattan length or more. The resizer's own best repeater
# spacing here is about 1,470 um (RSZ-0065). 1,500 um bounds any other
# wire, and up to three rounds of repair and routing follow the extracted
# slack.
export TOP_DETOUR_SPACING = 1400
export TOP_DETOUR_RATIO = 1.3
export TOP_ECO_WIRE_UM = 1500
# Extracted hold slack at which the rounds stop, with spares. Sign-off's own
# extraction read the release 1.0 top's worst hold 13 ps below the ECO's, and
# no top port or lane register may come within 20 ps of the limit there.
# Without spares release 1.0 rebuilds as it was, on 3 rounds and no margin.
export TOP_ECO_ROUNDS = $(if $(filter 1,$(SPARES)),4,3)
export TOP_ECO_HOLD_TARGET = $(if $(filter 1,$(SPARES)),0.04,0)
# buffer that an antenna-failing lane input gets beside its pin
export TOP_ECO_PIN_BUFFER = sg13g2_buf_4
