set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets stay on the two upper signal layers, whose lower resistance the
# 2.7 ns insertion limit needs across the die.
set_routing_layers -clock Metal4-$::env(MAX_ROUTING_LAYER)

# Placement reads this adjustment too, so it stays moderate here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
