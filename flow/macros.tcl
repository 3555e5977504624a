source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set geometry [txf_bands]
set bands [dict get $geometry bands]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1

proc um_to_dbu { value } {
  return [expr { int(round($value * [[ord::get_db_tech] getDbUnitsPerMicron])) }]
}

proc add_blockage { x0 y0 x1 y1 } {
  odb::dbBlockage_create [ord::get_db_block] \
    [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
}

# FIND SLICES
# Pins are all on Metal2 along the LEF's y = 0 edge, so R0 faces them south.
set placed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::txf_sram_master } {
    continue
  }
  if { ![regexp {u_slice_(\d+)$} [$inst getName] -> slice] } {
    error "cannot read the slice number from [$inst getName]"
  }
  if { [lsearch $placed $slice] >= 0 } {
    error "slice $slice found twice"
  }
  lappend placed $slice

  # Row and column of the slice
  lassign [txf_slice_place $slice] band column
  set x [lindex [dict get $geometry column_x] $column]
  set y [dict get [lindex $bands $band] macro_y0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "slice %d: %s at (%.2f, %.2f) R0, band %d" $slice [$inst getName] $x $y $band]
}
if { [llength $placed] != 6 } {
  error "expected six $::txf_sram_master slices, found [llength $placed]"
}

# HALOS
# Each macro keeps half the 20 um gap east and west and two rows north and south, so the two
# halos of a row close the gap. Rows are cut there, because Metal1 rails left in the gap would
# reach no TopMetal1 strap. The same boxes stay in the database as hard placement blockages.
cut_rows -halo_width_x $::txf_halo_x -halo_width_y $::txf_halo_y
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::txf_sram_master } {
    continue
  }
  set box [$inst getBBox]
  add_blockage \
    [expr { max([$box xMin] / $dbu - $::txf_halo_x, $core_x0) }] \
    [expr { max([$box yMin] / $dbu - $::txf_halo_y, $core_y0) }] \
    [expr { min([$box xMax] / $dbu + $::txf_halo_x, $core_x1) }] \
    [expr { min([$box yMax] / $dbu + $::txf_halo_y, $core_y1) }]
}
