# LIMITS AFTER TIMING REPAIR
# The flow's hold repair at global route follows its slew and capacitance repair, and on the
# first try it left delay cells and buffers on long wires over their limits. The limits are
# repaired again, and the timing after them.
source [file join [file dirname [info script]] limits.tcl]
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in at global route with a margin on the ratio, so that few nets are left for the
# repair after detailed routing, which costs another pass of the router each time.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log

# LIMITS BEFORE DETAILED ROUTING
# The pins that repair_design leaves over a limit, with the wires as heavy as for its repair,
# are mended by their drivers, and the guides of the changed nets are routed again. This comes
# after the antenna repair, which reroutes the nets that it gives diodes, and on the first try
# took one SRAM address net from 0.60 to 0.80 ns of slew.
set_signal_layer_rc $::wire_cap_factor
estimate_parasitics -global_routing
for { set round 0 } { $round < 3 } { incr round } {
  set over [limit_pins 0.0]
  puts "limits: round $round, [llength $over] pins over their slew or capacitance limit with wires $::wire_cap_factor times as heavy"
  if { [llength $over] == 0 } {
    break
  }
  foreach entry $over {
    puts "limits: [join $entry { }]"
  }
  global_route -start_incremental
  mend_limits 0.0 route_limit_$round 0
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# LIMIT CHECK
# Detailed routing starts only with every pin inside its limit with the heavier wires.
set over [limit_pins 0.0]
foreach entry $over {
  puts "limits: [join $entry { }]"
}
puts "limits: [llength $over] pins over their slew or capacitance limit with wires $::wire_cap_factor times as heavy"
if { [llength $over] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-limits.odb
  error "limits: detailed routing needs every pin inside its limit"
}
set_signal_layer_rc 1.0
estimate_parasitics -global_routing
puts "global route after the limit repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SUPPLIES
# Repair buffers and diodes come in after the grid, so their supply pins are connected again.
# The global connection skips cells marked dont_touch, and the clock trunk's inverters are,
# so their mark is lifted around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
