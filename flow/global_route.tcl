# LAYER CAPACITY
# Detailed routing is slowest where Metal2 is crowded, so the global route leaves a third of
# Metal2 and part of Metal3 free. Placement keeps the moderate adjustment of the floorplan. In
# the 2.0 slot the strips carry their buses past the port and inserter logic, and with half of
# Metal3 held back the trial global route overflowed across strip 0 (36 gcells, horizontal).
# In 2.1 the port fence lies in strip 1 west of the macro gap, and with 60% of Metal3 and 85% of
# Metal5 the global route left 5 gcells of horizontal overflow at the gap's east edge (x 821 to
# 828 um, the register row of strip 1), so Metal3 keeps 70% of its tracks and Metal5 90%.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# CLOCK LAYERS
# The tree is balanced at Metal4's RC, and on Metal2 and Metal3 the trunk was 0.4 ns slower at
# slow, so every clock net is routed on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# TIMING MARGINS
# Sign-off read release 2.0's routed block 0.087 ns worse in setup and 0.027 ns worse in hold than
# this stage's last report (+0.258 against +0.345, +0.066 against +0.093 ns), so the repairs here
# aim that far above the block's margins of +0.55 and +0.075 ns.
set ::env(SETUP_SLACK_MARGIN) 0.64
set ::env(HOLD_SLACK_MARGIN) 0.105

# PARASITICS
# The repairs at global route estimate each net from these layer values.
source [file join [file dirname [info script]] layer_rc.tcl]

# LIMIT REPAIR
# On the third route, a net's wire capacitance at sign-off was up to 1.52 times its estimate at
# global route from the values above (2,711 nets estimated over 100 fF at slow, 1.41 at the 99th
# percentile), from detours and coupling that the guides do not show. The flow's slew and
# capacitance repair at global route therefore sees every wire 1.5 times as heavy, and detailed
# routing starts only when the check after global routing finds every pin inside its limit so.
# Timing repair sees the wires as estimated.
set ::wire_cap_factor 1.5
if { [info commands repair_design_helper] ne "" && [info commands flow_repair_design_helper] eq "" } {
  rename repair_design_helper flow_repair_design_helper
  proc repair_design_helper { } {
    set_signal_layer_rc $::wire_cap_factor
    estimate_parasitics -global_routing
    flow_repair_design_helper
    set_signal_layer_rc 1.0
    estimate_parasitics -global_routing
  }
}
