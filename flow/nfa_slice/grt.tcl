# Slice global route set-up

# Keep a reserve on the pin layer and lower it above
# M5 and M6 reach no cell pin, so the detailed router needs little of their
# reserve. M3 carries the SRAM read buses down the channels. M2 keeps the
# largest reserve, since the cells' pins are reached on it, but at 0.25 one M2
# edge in the context band stayed one track over.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
