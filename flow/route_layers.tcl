set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity
# Metal2 carries the memory and cell pins, so it is kept the least crowded
# with 0.65 and 0.5 on Metal2 and Metal3, the spine overflowed by 1,800 tracks even after
# 100 rounds, mostly where the broadcast to the southern lanes passes the ends of the score
# table; the router then cleared every violation in seconds, so capacity is eased instead
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
