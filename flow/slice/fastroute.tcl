# The detailed router's first pass left its violations on M2 and M3 (eolKeepOut, shorts,
# spacing), which carried 47% and 58% of their resources against 36% and 20% on M4 and M5.
# Holding more of M2 and M3 back moves the longer routes up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
