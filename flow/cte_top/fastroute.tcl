# Global routing capacity of the top
# The strips were sized for about 70% use of the Metal3 and Metal5 tracks that
# the grid's via stacks leave, so Metal3 keeps more of its tracks than in the
# lane, whose band is far denser in pins.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
