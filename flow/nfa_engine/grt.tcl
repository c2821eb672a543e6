# Engine global route set-up

# Keep a reserve on the pin layer and lower it above
# The slices block M1 to M6 under them, so the spine and the channels carry the
# top's wires, and M7 crosses the slices.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
