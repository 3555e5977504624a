source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set geometry [txf_bands]
set bands [dict get $geometry bands]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / $dbu }]

set side_layer Metal3
set south_layer Metal2
set pin_length 1.0
set pin_width 0.2
set inset 10.0

# REGIONS
# Spans along the edge in microns. West pins stay level with their strip, since the macro
# rows block Metal1 to Metal4 at the west edge.
set span(corner) {20.0 40.0}
set span(macros) [list 60.0 [expr { [dict get $geometry macros_x1] - $inset }]]
set span(main) [list [expr { [dict get $geometry main_x0] + $inset }] [expr { $core_x1 - $inset }]]
for { set band 0 } { $band < 3 } { incr band } {
  set geometry_band [lindex $bands $band]
  set span(strip$band) [list \
    [expr { [dict get $geometry_band strip_y0] + $inset }] \
    [expr { [dict get $geometry_band strip_y1] - $inset }]]
  set span(band$band) [list \
    [expr { [dict get $geometry_band band_y0] + $inset }] \
    [expr { [dict get $geometry_band band_y1] - $inset }]]
}

# PIN ORDER
proc expand_pins { token } {
  if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> name high low] } {
    set names {}
    set step [expr { $high >= $low ? -1 : 1 }]
    for { set bit $high } { $bit != $low + $step } { incr bit $step } {
      lappend names "$name\[$bit\]"
    }
    return $names
  }
  return [list $token]
}

set order_file [file join [file dirname [info script]] pin_order.cfg]
set handle [open $order_file r]
set entries {}
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set edge [lindex $line 0]
  set region [lindex $line 1]
  set names {}
  foreach token [lrange $line 2 end] {
    lappend names {*}[expand_pins $token]
  }
  lappend entries [list $edge $region $names]
}
close $handle

proc track_coordinates { layer axis } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $axis == "x" } {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc nearest_free_track { tracks target used_name } {
  upvar $used_name used
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set wanted [expr { $target * $dbu }]
  set low 0
  set high [expr { [llength $tracks] - 1 }]
  while { $low < $high } {
    set middle [expr { ($low + $high) / 2 }]
    if { [lindex $tracks $middle] < $wanted } {
      set low [expr { $middle + 1 }]
    } else {
      set high $middle
    }
  }
  for { set offset 0 } { $offset < [llength $tracks] } { incr offset } {
    foreach index [list [expr { $low - $offset }] [expr { $low + $offset }]] {
      if { $index < 0 || $index >= [llength $tracks] } {
        continue
      }
      set coordinate [lindex $tracks $index]
      if { ![info exists used($coordinate)] } {
        set used($coordinate) 1
        return [expr { double($coordinate) / $dbu }]
      }
    }
  }
  error "no free track near $target"
}

# PLACE
set side_tracks [track_coordinates $side_layer y]
set south_tracks [track_coordinates $south_layer x]
set listed {}
set report {}
foreach entry $entries {
  lassign $entry edge region names
  if { ![info exists span($region)] } {
    error "unknown region $region in $order_file"
  }
  lassign $span($region) start end
  set count [llength $names]
  set pitch [expr { ($end - $start) / $count }]
  if { $edge == "south" } {
    set minimum [expr { 2 * [[[ord::get_db_tech] findLayer $south_layer] getPitch] / $dbu }]
  } else {
    set minimum [expr { 2 * [[[ord::get_db_tech] findLayer $side_layer] getPitch] / $dbu }]
  }
  if { $pitch < $minimum } {
    error [format "%d pins of %s do not fit at a pitch of %.2f um" $count $region $pitch]
  }

  set index 0
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      error "pin $name of $order_file is not a port of the design"
    }
    if { [lsearch -exact $listed $name] >= 0 } {
      error "pin $name is listed twice in $order_file"
    }
    lappend listed $name
    set along [expr { $start + ($index + 0.5) * $pitch }]
    incr index

    # West and east lists run from north to south
    switch $edge {
      west {
        set y [nearest_free_track $side_tracks [expr { $end - ($along - $start) }] used_side_west]
        place_pin -pin_name $name -layer $side_layer -location [list 0 $y] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      }
      east {
        set y [nearest_free_track $side_tracks [expr { $end - ($along - $start) }] used_side_east]
        place_pin -pin_name $name -layer $side_layer -location [list $die_x1 $y] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      }
      south {
        set x [nearest_free_track $south_tracks $along used_south]
        place_pin -pin_name $name -layer $south_layer -location [list $x 0] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
      default {
        error "unknown edge $edge in $order_file"
      }
    }
  }
  lappend report [format "%-6s %-7s %4d pins, %.2f um apart" $edge $region $count $pitch]
}

# EVERY PORT LISTED
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $listed [$bterm getName]] < 0 && [$bterm getSigType] == "SIGNAL" } {
    error "port [$bterm getName] has no place in $order_file"
  }
}
foreach line $report {
  puts $line
}
