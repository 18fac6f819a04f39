# global routing capacity

# the upper layers carry no pin access and the router already counts their power straps, so they
# keep more of their tracks than the lower layers, which lose a quarter to pins and vias
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
