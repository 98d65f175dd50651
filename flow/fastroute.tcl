# ROUTING LAYERS
# Signals and clocks on Metal2 to Metal5, with Metal1 left to the cells' pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
