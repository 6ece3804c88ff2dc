# layer capacity held back for detailed routing
# M6 keeps no reserve, because a third of its tracks are the top's and blocked
# already, and the partition's own M6 wires carry few vias. The vertical layers
# carry the macro pin escapes and the byte rotation across the rows, and the
# stock 25% left them short of tracks there.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
