source [file join [file dirname [info script]] bands.tcl]

# BUS LANES
# The lower half of each strip carries its band's buses east to the main region. A soft
# blockage there keeps the main region's logic from spilling into it during global placement,
# while the strip registers stay free to sit under the macro pins. These come after the macro
# placer, whose fit check counts soft blockages as taken.
set geometry [txf_bands]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set macros_x1 [dict get $geometry macros_x1]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach band [dict get $geometry bands] {
  set strip_y0 [dict get $band strip_y0]
  set strip_y1 [expr { [dict get $band strip_y1] - $::txf_halo_y }]
  set lane_y0 [expr { $strip_y0 + ($strip_y0 > $core_y0 ? $::txf_halo_y : 0) }]
  set lane_y1 [expr { $strip_y0 + 0.5 * ($strip_y1 - $strip_y0) }]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr { int(round($core_x0 * $dbu)) }] [expr { int(round($lane_y0 * $dbu)) }] \
    [expr { int(round($macros_x1 * $dbu)) }] [expr { int(round($lane_y1 * $dbu)) }]]
  $blockage setSoft
}
