source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set geometry [txf_bands]
set bands [dict get $geometry bands]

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
# halos of a row close the gap. Rows are cut there, which keeps every cell out of the halos, and
# Metal1 rails left in the gap would reach no TopMetal1 strap. The halos are not also placement
# blockages, because the placer would count those against every fence of the datapath.
cut_rows -halo_width_x $::txf_halo_x -halo_width_y $::txf_halo_y
