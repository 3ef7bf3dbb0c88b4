# cell pins are reached from M2 and M3, so those layers keep the most spare tracks
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1
