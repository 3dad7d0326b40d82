# routing layers
# Signals and clocks stay on M7 and below, and M8 and M9 carry the supplies.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
