# BAND GEOMETRY
# Shared by the macro, pin and floorplan check scripts, so that the three agree on every
# band edge. Coordinates are in microns, taken from the core area and the macro master alone,
# because the pins are placed before the macros are.

set ::txf_sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set ::txf_macro_gap 20.0
set ::txf_halo_x [expr { $::txf_macro_gap / 2 }]
set ::txf_halo_y 7.56 ;# two rows

proc txf_snap { value grid origin } {
  return [expr { $origin + round(($value - $origin) / $grid) * $grid }]
}

proc txf_bands { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [expr { double([$tech getDbUnitsPerMicron]) }]

  set core [$block getCoreArea]
  set core_x0 [expr { [$core xMin] / $dbu }]
  set core_y0 [expr { [$core yMin] / $dbu }]
  set core_x1 [expr { [$core xMax] / $dbu }]
  set core_y1 [expr { [$core yMax] / $dbu }]

  set master [[ord::get_db] findMaster $::txf_sram_master]
  if { $master == "NULL" } {
    error "macro master $::txf_sram_master is not loaded"
  }
  set macro_w [expr { [$master getWidth] / $dbu }]
  set macro_h [expr { [$master getHeight] / $dbu }]

  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set row_h [expr { [$site getHeight] / $dbu }]
  set site_w [expr { [$site getWidth] / $dbu }]

  # Three equal strips, one under each macro row. The lower two rows sit on a row boundary,
  # the north row is flush with the north core edge.
  set strip [expr { ($core_y1 - $core_y0 - 3 * $macro_h) / 3.0 }]
  set row_y(0) [txf_snap [expr { $core_y0 + $strip }] $row_h $core_y0]
  set row_y(1) [txf_snap [expr { $core_y0 + 2 * $strip + $macro_h }] $row_h $core_y0]
  set row_y(2) [expr { $core_y1 - $macro_h }]

  set column_x(0) $core_x0
  set column_x(1) [txf_snap [expr { $core_x0 + $macro_w + $::txf_macro_gap }] $site_w $core_x0]
  set macros_x1 [expr { $column_x(1) + $macro_w }]

  set bands {}
  for { set band 0 } { $band < 3 } { incr band } {
    if { $band == 0 } {
      set strip_y0 $core_y0
    } else {
      set strip_y0 [expr { $row_y([expr { $band - 1 }]) + $macro_h }]
    }
    set band_y1 [expr { $row_y($band) + $macro_h }]

    # North row holds slices 0 and 1, so slice = 2 * (2 - band) + column
    set slices [list [expr { 2 * (2 - $band) }] [expr { 2 * (2 - $band) + 1 }]]
    lappend bands [dict create \
      strip_y0 $strip_y0 strip_y1 $row_y($band) \
      macro_y0 $row_y($band) macro_y1 $band_y1 \
      band_y0 $strip_y0 band_y1 $band_y1 \
      slices $slices]
  }

  return [dict create \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    macro_w $macro_w macro_h $macro_h row_h $row_h site_w $site_w \
    column_x [list $column_x(0) $column_x(1)] \
    macros_x1 $macros_x1 \
    main_x0 [expr { $macros_x1 + $::txf_halo_x }] \
    bands $bands]
}

# Slice position: band index and column for slice s
proc txf_slice_place { slice } {
  set band [expr { 2 - $slice / 2 }]
  set column [expr { $slice % 2 }]
  return [list $band $column]
}
