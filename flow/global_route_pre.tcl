# GLOBAL ROUTING CAPACITY
# Metal2 carries the pin access of every row, so it is held back the most. The placer never sees these
# figures, because it would inflate the cells to match them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
