# Global routing layers

# Keep Metal2 and Metal3 lightly loaded, which shortens detailed routing around the pins
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-Metal5 0.15
