# Top global routing layers

# Limit the signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve less capacity than the partition for pin access
# The top's cells cover about a quarter of its core, so most tiles hold no
# pin at all. With the partition's reserve (65% of Metal2, 50% of Metal3)
# the first clock tree database overflowed by about 46,000 tracks after 30
# extra iterations, and by 5,725 after 15 with the figures below.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
