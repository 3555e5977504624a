# ANTENNAS
# Diodes go in at global route with a margin on the ratio, so that few nets are left for the
# repair after detailed routing, which costs another pass of the router each time.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log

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
