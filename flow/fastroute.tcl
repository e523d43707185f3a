# Global routing layers
# The layer adjustments are set just before global routing, in global_route.tcl,
# so that the placer sees the layers' whole capacity.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
