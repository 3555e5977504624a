# SCAN FLOPS
# Runs before the power grid, because scan_replace crashes on IHP once the grid is built.
# It swaps each flop for its Liberty test_cell twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1 and
# so on) and leaves SCD and SCE open. The stitch after global placement connects them.
scan_replace

set block [ord::get_db_block]
set scan_count 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_sdf} $master] } {
    incr scan_count
  } elseif { [regexp {^sg13g2_df} $master] } {
    lappend plain "[$inst getName] ($master)"
  }
}
if { [llength $plain] > 0 } {
  error "[llength $plain] flops have no scan twin, first [lindex $plain 0]"
}
puts "scan_replace: $scan_count scan flops"
