# STRIP MOUTHS
# A strip meets the main region at the macros' east edge, between the macro rows above and below
# it. Nets between a strip and the main region pass there on the horizontal layers, or cross a
# macro on Metal5. Needs flow/bands.tcl.

# The mouth box of the trial route reaches west over the inserter fence at the strip's east end
# (about 205 um wide) and the channel beside it, and east over the mouth channel and the first
# column of the main fence, where the buses turn.
set ::txf_mouth_reach_west 250.0 ;# microns
set ::txf_mouth_reach_east 100.0

proc txf_mouths { } {
  set geometry [txf_bands]
  set x [dict get $geometry macros_x1]
  set mouths {}
  foreach band [dict get $geometry bands] {
    lappend mouths [dict create x $x y0 [dict get $band strip_y0] y1 [dict get $band strip_y1] \
      box [list [expr { $x - $::txf_mouth_reach_west }] [dict get $band strip_y0] \
                [expr { $x + $::txf_mouth_reach_east }] [dict get $band strip_y1]]]
  }
  return $mouths
}

# Pin centres of a net in microns: instance pins, macro pins and ports
proc txf_net_points { net } {
  set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend points [list [expr { $x / $dbu }] [expr { $y / $dbu }]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }] \
                           [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }]]
    }
  }
  return $points
}

# NETS THROUGH EACH MOUTH
# A net passes a mouth when it has a pin in the strip (west of the mouth, between its macro rows)
# and a pin east of the mouth. Supply nets do not count. The strip reaches up by the macro halo,
# since the macro pins lie just inside the macros' south edge.
proc txf_mouth_nets { mouths } {
  set counts [lrepeat [llength $mouths] 0]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set points [txf_net_points $net]
    set index 0
    foreach mouth $mouths {
      set x [dict get $mouth x]
      set west 0
      set east 0
      foreach point $points {
        lassign $point px py
        if { $px > $x } {
          set east 1
        } elseif { $py >= [dict get $mouth y0] && $py <= [dict get $mouth y1] + $::txf_halo_y } {
          set west 1
        }
      }
      if { $west && $east } {
        lset counts $index [expr { [lindex $counts $index] + 1 }]
      }
      incr index
    }
  }
  return $counts
}

# TRACKS ACROSS A MOUTH
# Horizontal tracks of a layer between the mouth's ends, less those that a supply strap across
# the mouth blocks (the strap's width plus the layer's spacing and half a wire each side), then
# scaled by the layer's global-route adjustment as the router derates its capacity.
proc txf_mouth_tracks { layer mouth } {
  set block [ord::get_db_block]
  set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set x [expr { round([dict get $mouth x] * $dbu) }]
  set y0 [expr { round([dict get $mouth y0] * $dbu) }]
  set y1 [expr { round([dict get $mouth y1] * $dbu) }]
  set keep [expr { [$layer getSpacing] + [$layer getWidth] / 2 }]

  set straps {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $layer } {
          continue
        }
        if { [$box xMin] <= $x && [$box xMax] >= $x && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
          lappend straps [list [expr { [$box yMin] - $keep }] [expr { [$box yMax] + $keep }]]
        }
      }
    }
  }

  set tracks 0
  set blocked 0
  foreach track [[$block findTrackGrid $layer] getGridY] {
    if { $track < $y0 || $track > $y1 } {
      continue
    }
    incr tracks
    foreach strap $straps {
      if { $track > [lindex $strap 0] && $track < [lindex $strap 1] } {
        incr blocked
        break
      }
    }
  }
  set usable [expr { ($tracks - $blocked) * (1.0 - [$layer getLayerAdjustment]) }]
  return [dict create tracks $tracks blocked $blocked straps [llength $straps] \
    adjustment [$layer getLayerAdjustment] usable [expr { int($usable) }]]
}

# Horizontal signal layers between the flow's lowest and highest routing layer
proc txf_horizontal_layers { } {
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= $low
         && [$layer getRoutingLevel] <= $high && [$layer getDirection] == "HORIZONTAL" } {
      lappend layers $layer
    }
  }
  return $layers
}

# ROUTE SETTINGS OF THE FLOW
# The layer adjustments and clock layers of the flow's global route stage come from its own
# hook, which also sets the layer resistance and capacitance of both corners, so the corners
# are defined as in the flow. The adjustments are stored in the database's layers.
proc txf_route_settings { flow_dir } {
  if { ![info exists ::env(PLATFORM_DIR)] } {
    error "set PLATFORM_DIR to the ihp-sg13g2 platform of the flow"
  }
  set cells $::env(PLATFORM_DIR)/lib/sg13g2_stdcell
  define_corners slow fast
  read_liberty -corner slow ${cells}_slow_1p08V_125C.lib
  read_liberty -corner fast ${cells}_fast_1p32V_m40C.lib
  uplevel #0 [list source [file join $flow_dir global_route.tcl]]
}

# OVERFLOW BY MOUTH
# Sums the overflow of the gcells in the router's congestion report whose centre lies in each
# mouth box; the last element is the total over the die.
proc txf_mouth_overflow { report mouths } {
  set sums [lrepeat [expr { [llength $mouths] + 1 }] 0]
  if { ![file exists $report] } {
    return $sums
  }
  set handle [open $report r]
  set overflow ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {overflow:(-?\d+)} $line -> overflow] } {
      continue
    }
    if { ![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1] } {
      continue
    }
    if { $overflow == "" } {
      close $handle
      error "gcell at ($x0, $y0) in $report has no overflow figure"
    }
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
    set index 0
    foreach mouth $mouths {
      lassign [dict get $mouth box] bx0 by0 bx1 by1
      if { $x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1 } {
        lset sums $index [expr { [lindex $sums $index] + $overflow }]
      }
      incr index
    }
    lset sums end [expr { [lindex $sums end] + $overflow }]
    set overflow ""
  }
  close $handle
  return $sums
}
