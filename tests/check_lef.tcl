# Usage: LEF_ODB=<run>/6_final.odb BLOCK_LEF=<views>/lef/ipoh_txf.lef openroad -no_init -no_splash -exit tests/check_lef.tcl

set design ipoh_txf
set chip_layer TopMetal2

set failures 0
proc result { name passed message } {
  global failures
  if { $passed } {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    incr failures
  }
}

proc stop { message } {
  puts "FAIL load: $message"
  puts "LEF FAIL"
  exit 1
}

proc rect { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside { inner outer } {
  lassign $inner x0 y0 x1 y1
  lassign $outer u0 v0 u1 v1
  return [expr { $x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1 }]
}

proc sample { items } {
  if { [llength $items] == 0 } {
    return ""
  }
  return " ([join [lrange [lsort $items] 0 4] {, }])"
}

# INPUTS
foreach name {LEF_ODB BLOCK_LEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "set $name"
  }
  if { ![file readable $::env($name)] || [file size $::env($name)] == 0 } {
    stop "$name $::env($name) is missing or empty"
  }
}
puts "check_lef: $::env(BLOCK_LEF) against $::env(LEF_ODB)"

if { [catch { read_db $::env(LEF_ODB) } message] } {
  stop "cannot read $::env(LEF_ODB): $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" || [$block getName] ne $design } {
  stop "$::env(LEF_ODB) holds no block $design"
}

# The abstract is read into the same database, as a master of a library of its own.
if { [catch { read_lef $::env(BLOCK_LEF) } message] } {
  stop "cannot read $::env(BLOCK_LEF): $message"
}
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  stop "$::env(BLOCK_LEF) has no macro $design"
}
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]

# SIZE
set die [rect [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]
set width [$master getWidth]
set height [$master getHeight]
result size [expr { $width == $die_width && $height == $die_height }] \
  "LEF [expr { $width / $dbu }] x [expr { $height / $dbu }] um, die [expr { $die_width / $dbu }] x [expr { $die_height / $dbu }] um"

# PINS
# Pin shapes are compared in the abstract's frame, whose origin is the die's lower left corner.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set block_pin($name) [list [$bterm getIoType] [$bterm getSigType]]
  set block_shapes($name) {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [rect $box] x0 y0 x1 y1
      lappend block_shapes($name) [list [[$box getTechLayer] getName] \
        [expr { $x0 - $die_x0 }] [expr { $y0 - $die_y0 }] [expr { $x1 - $die_x0 }] [expr { $y1 - $die_y0 }]]
    }
  }
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set lef_pin($name) [list [$mterm getIoType] [$mterm getSigType]]
  set lef_shapes($name) {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" } {
        continue
      }
      lappend lef_shapes($name) [list [$layer getName] {*}[rect $box]]
    }
  }
}

set missing {}
set extra {}
set wrong_kind {}
set wrong_layers {}
set wrong_shapes {}
set empty {}
foreach name [array names block_pin] {
  if { ![info exists lef_pin($name)] } {
    lappend missing $name
    continue
  }
  if { $block_pin($name) ne $lef_pin($name) } {
    lappend wrong_kind "$name ($lef_pin($name) in the LEF, $block_pin($name) in the database)"
  }
  if { [llength $lef_shapes($name)] == 0 } {
    lappend empty $name
  }
  set block_layers [lsort -unique [lmap shape $block_shapes($name) { lindex $shape 0 }]]
  set lef_layers [lsort -unique [lmap shape $lef_shapes($name) { lindex $shape 0 }]]
  if { $block_layers ne $lef_layers } {
    lappend wrong_layers "$name ($lef_layers in the LEF, $block_layers in the database)"
  }
  if { [lsort -unique $block_shapes($name)] ne [lsort -unique $lef_shapes($name)] } {
    lappend wrong_shapes $name
  }
}
foreach name [array names lef_pin] {
  if { ![info exists block_pin($name)] } {
    lappend extra $name
  }
}
result pins [expr { [llength $missing] == 0 && [llength $extra] == 0 && [array size block_pin] > 0 }] \
  "[array size lef_pin] in the LEF, [array size block_pin] in the database,\
   [llength $missing] missing[sample $missing], [llength $extra] not in the database[sample $extra]"
result pin_direction [expr { [llength $wrong_kind] == 0 }] \
  "[llength $wrong_kind] pins differ in direction or use[sample $wrong_kind]"
result pin_layers [expr { [llength $wrong_layers] == 0 && [llength $empty] == 0 }] \
  "[llength $wrong_layers] pins on other layers[sample $wrong_layers], [llength $empty] without a shape[sample $empty]"
result pin_shapes [expr { [llength $wrong_shapes] == 0 }] \
  "[llength $wrong_shapes] pins whose shapes differ from the database[sample $wrong_shapes]"

# OBSTRUCTIONS
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer eq "NULL" } {
    continue
  }
  lappend obstruction([$layer getName]) [rect $box]
}
foreach name [array names lef_shapes] {
  foreach shape $lef_shapes($name) {
    lappend pin_rects([lindex $shape 0]) [lrange $shape 1 end]
  }
}

# Every layer that holds a wire, a supply strap or a cell's geometry in the database, with the
# shapes that no obstruction or pin of the abstract covers on that layer.
proc covered { layer box } {
  foreach table {obstruction pin_rects} {
    upvar #0 $table areas
    if { ![info exists areas($layer)] } {
      continue
    }
    foreach outer $areas($layer) {
      if { [inside $box $outer] } {
        return 1
      }
    }
  }
  return 0
}

proc seen { layer box } {
  global used uncovered die_x0 die_y0
  lassign $box x0 y0 x1 y1
  set box [list [expr { $x0 - $die_x0 }] [expr { $y0 - $die_y0 }] [expr { $x1 - $die_x0 }] [expr { $y1 - $die_y0 }]]
  incr used($layer)
  if { ![covered $layer $box] } {
    lappend uncovered($layer) $box
  }
}

# A via is counted by its outline on each of its layers.
proc via_layers { via } {
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          foreach layer [via_layers $via] {
            seen $layer [rect $shape]
          }
        } else {
          seen [[$shape getTechLayer] getName] [rect $shape]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        foreach layer [via_layers $via] {
          seen $layer [rect $box]
        }
      } else {
        seen [[$box getTechLayer] getName] [rect $box]
      }
    }
  }
}

# A cell is counted on each layer that its master draws on, by its outline.
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  set name [$cell getName]
  if { ![info exists master_layers($name)] } {
    set layers {}
    foreach box [$cell getObstructions] {
      if { [$box getTechLayer] ne "NULL" } {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] ne "NULL" } {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set master_layers($name) [lsort -unique $layers]
  }
  set outline [rect [$inst getBBox]]
  foreach layer $master_layers($name) {
    seen $layer $outline
  }
}

# Only routing layers are compared, since the abstract carries no cut layers.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers [$layer getName]
  }
}
set database_layers {}
foreach layer [lsort [array names used]] {
  if { $layer in $routing_layers } {
    lappend database_layers $layer
  }
}
set obstruction_layers [lsort [array names obstruction]]
result obstruction_layers [expr { $database_layers eq $obstruction_layers }] \
  "LEF obstructions on [join $obstruction_layers {, }], database shapes on [join $database_layers {, }]"

set outside {}
foreach layer $database_layers {
  if { [info exists uncovered($layer)] } {
    lassign [lindex $uncovered($layer) 0] x0 y0 x1 y1
    lappend outside "$layer [llength $uncovered($layer)] shapes, first at\
      ([expr { $x0 / $dbu }], [expr { $y0 / $dbu }]) to ([expr { $x1 / $dbu }], [expr { $y1 / $dbu }]) um"
  }
}
set shapes 0
foreach layer $database_layers {
  incr shapes $used($layer)
}
result obstruction_cover [expr { [llength $outside] == 0 }] \
  "$shapes database shapes on routing layers, those outside every obstruction and pin: [expr { [llength $outside] ? [join $outside {; }] : {none} }]"

# TOPMETAL2
set chip_shapes {}
foreach name [array names lef_shapes] {
  foreach shape $lef_shapes($name) {
    if { [lindex $shape 0] eq $chip_layer } {
      lappend chip_shapes "pin $name"
    }
  }
}
if { [info exists obstruction($chip_layer)] } {
  lappend chip_shapes "[llength $obstruction($chip_layer)] obstructions"
}
result topmetal2 [expr { [llength $chip_shapes] == 0 }] \
  "LEF shapes on $chip_layer: [expr { [llength $chip_shapes] ? [join $chip_shapes {, }] : {none} }]"

if { $failures } {
  puts "LEF FAIL ($failures)"
  exit 1
}
puts "LEF PASS"
exit 0
