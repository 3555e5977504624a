# LAYER CAPACITY
# Detailed routing is slowest where Metal2 is crowded, so the global route leaves a third of
# Metal2 and half of Metal3 free. Placement keeps the moderate adjustment of the floorplan.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CLOCK LAYERS
# The tree is balanced at Metal4's RC, and on Metal2 and Metal3 the trunk was 0.4 ns slower at
# slow, so every clock net is routed on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# PARASITICS
# The repairs at global route estimate each net from these layer values.
source [file join [file dirname [info script]] layer_rc.tcl]
