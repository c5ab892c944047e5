# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# M2 to M5 keep a quarter of their tracks back for pin access and vias. M6 reaches no cell pin, and over the
# memories it is the only east-west layer, carrying the external feedthroughs and the write data that memories
# in both channels share, so it keeps back less.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.15
