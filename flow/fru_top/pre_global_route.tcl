# Top global routing: room kept on each layer for what the detailed router needs
# beside the straps, the slice pins and the edge cells. Without it the north band's M6
# was filled to the last track, and detailed routing could not part the wires.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.3
set_global_routing_layer_adjustment M6 0.4
set_global_routing_layer_adjustment M7 0.3
set_routing_layers -signal M2-M7 -clock M4-M7
