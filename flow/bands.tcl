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

# Register row of a strip: the strip registers sit in it, under the macro pins, and two rows
# stay free between it and the macro halo for the hold buffers of the macro inputs
set ::txf_register_depth 60.0 ;# microns

proc txf_register_row { band } {
  set geometry [txf_bands]
  set top [expr { [dict get [lindex [dict get $geometry bands] $band] strip_y1] - $::txf_halo_y \
                  - 2 * [dict get $geometry row_h] }]
  return [list [expr { $top - $::txf_register_depth }] $top]
}

# Slice position: band index and column for slice s
proc txf_slice_place { slice } {
  set band [expr { 2 - $slice / 2 }]
  set column [expr { $slice % 2 }]
  return [list $band $column]
}

# BAND MEMBERS
# Registers by name, each with the index that gives its band: a bit of the 384-bit word
# (lane = (383 - bit) / 8, slice = lane / 8), a slice number, a 128-bit part of the word (part 0
# in bits 383 to 256, the north band), or a fixed band. The main area lies east of the macros at
# the band's height and holds the B2 groups and the line register. A strip holds its band's
# registers under the macro pins, and below them, at its east end, the byte-lane muxes and the
# inserter register, where the SPE and template words meet. Strip 1 also holds the overhead port
# with its FIFOs and the two reset synchronizers of ohp_clk, and the frame timer, template
# control, command decoder and registers, so that the command FIFO's read and every ohp_clk
# register lie in one strip and no ohp_clk net or Gray pointer crosses a macro row.
# Names are matched with the backslashes of the database names removed.
set ::txf_band_rules {
  main    bit   {^u_b2_array\.g_group\[\d+\]\.value\[(\d+)\]}
  main    bit   {^u_b2_array\.copy_data\[(\d+)\]}
  main    bit   {^u_scrambler\.line_data\[(\d+)\]}
  main    part  {^u_b2_array\.g_select\[(\d+)\]\.}
  insert  bit   {^u_inserter\.insert_data\[(\d+)\]}
  strip   bit   {^u_spe_in\.spe_word\[(\d+)\]}
  strip   slice {^u_template_mem\.g_slice\[(\d+)\]\.}
  strip   slice {^u_template_mem\.(?:address|enable|write|read|read_done)_q\[(\d+)\]}
  port    band1 {^u_(?:ohp_rx|cmd_fifo|resp_fifo|ohp_reset_sync|tx_reset_sync_ohp)\.}
  control band1 {^u_(?:frame_timer|template_ctl|cmd|regs)\.}
}

proc txf_slice_band { slice } {
  return [lindex [txf_slice_place $slice] 0]
}

# Area, band and rule index of a register, or an empty list
proc txf_band_member { name } {
  set plain [string map {\\ {}} $name]
  set index 0
  foreach { area key pattern } $::txf_band_rules {
    if { [regexp -- $pattern $plain -> number] } {
      switch $key {
        bit {
          set band [txf_slice_band [expr { (383 - $number) / 64 }]]
        }
        slice {
          set band [txf_slice_band $number]
        }
        part {
          set band [expr { 2 - $number }]
        }
        default {
          set band [string range $key 4 end]
        }
      }
      return [list $area $band $index]
    }
    incr index
  }
  return {}
}
