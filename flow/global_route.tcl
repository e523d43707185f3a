# Layer adjustments for global routing

# Metal2 and Metal3 carry most of the pin access, so they give up the most
# capacity, which spreads the wiring before detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
