# ANTENNAS
# Diodes go in at global route with a margin on the ratio, so that few nets are left for the
# repair after detailed routing, which costs another pass of the router each time.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log

# REPAIR AFTER THE DIODES
# The antenna repair lifts long wires to Metal4 and Metal5 with jumpers after the flow's own
# repair has run, so slew, capacitance and hold are repaired again on the final global route.
# The SRAM data inputs missed hold by 0.14 ns at slow once extracted, hence the wider margin.
estimate_parasitics -global_routing
repair_design_helper
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
repair_antennas -iterations 2
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas_final.log
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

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
