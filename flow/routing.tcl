set min_routing_layer Metal2
set max_routing_layer Metal5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# LAYER ADJUSTMENTS
# Metal2 carries the cells' pin access and Metal3 most local wiring, so both keep room for the detailed router.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
