# Global routing layers and capacity

# Keep room on the crowded lower layers for the detailed router
# The engine between the bottom row and the banks overflowed with 0.65 and
# 0.5 on Metal2 and Metal3, which leave Metal4 as the only vertical layer.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
