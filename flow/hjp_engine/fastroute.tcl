# Over the slices M7 is the only signal layer, and the memory buses fill half
# of its free tracks there, so M7 keeps most of its capacity.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
