# the beat and descriptor pins crowd the spine edge, so the router may use more of each
# layer than the platform's quarter held back
set_global_routing_layer_adjustment M2-M5 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
