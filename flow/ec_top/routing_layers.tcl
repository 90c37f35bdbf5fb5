# ec_top routing layers

# Keep top signals below the supply layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Derate the lower layers
# Metal2 carries the cells' pin access, so it gets the largest share held back.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
