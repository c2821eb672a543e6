# Slice global route set-up

# Keep the reserve on the pin layers and lower it above
# M5 and M6 reach no cell pin, so the detailed router needs little of their
# reserve. M3 carries the SRAM read buses down the channels and keeps less
# than M2, on which the cells' pins are reached.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
