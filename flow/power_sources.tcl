# CHIP FEED POINTS
# The integration notes give the chip's TopMetal2 straps as horizontal VDD and VSS pairs at a
# pitch of at most 200 um, the first pair within 50 um of the south core edge. The feed points
# are taken at the sparsest spacing that this allows. The notes fix no spacing within a pair,
# so the VSS strap of each pair is taken 20 um north of its VDD strap.
set pair_pitch 200.0
set first_pair 50.0
set pair_spacing 20.0

# With POWER_TOML set, the points are compared with the [power] sources of that sign-off
# configuration instead of printed, and any difference fails.
if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  puts stderr "power_sources: set ODB to a database with the power grid"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr { [$core yMin] / double($unit) }]
set core_top [expr { [$core yMax] / double($unit) }]

# BLOCK STRAPS
# Upright TopMetal1 wires of each supply net, by their centre line and extent.
proc straps { block net_name unit } {
  set straps {}
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    return $straps
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" } {
        continue
      }
      if { [$box getDY] > [$box getDX] } {
        set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $unit }]
        lappend straps [list $x [expr { [$box yMin] / double($unit) }] [expr { [$box yMax] / double($unit) }]]
      }
    }
  }
  return [lsort -real -index 0 $straps]
}

# CROSSINGS
set lines {}
foreach net_name {VDD VSS} {
  set offset [expr { $net_name eq "VDD" ? 0.0 : $pair_spacing }]
  set points {}
  for { set y [expr { $core_bottom + $first_pair + $offset }] } { $y < $core_top } { set y [expr { $y + $pair_pitch }] } {
    foreach strap [straps $block $net_name $unit] {
      lassign $strap x bottom top
      if { $y > $bottom && $y < $top } {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  if { ![llength $points] } {
    puts stderr "power_sources: no TopMetal1 strap of $net_name crosses the chip's straps"
    exit 1
  }
  set found($net_name) $points
  lappend lines "sources.$net_name = \["
  for { set index 0 } { $index < [llength $points] } { incr index 4 } {
    lappend lines "  [join [lrange $points $index [expr { $index + 3 }]] {, }],"
  }
  lappend lines "\]"
}

if { ![info exists ::env(POWER_TOML)] } {
  foreach line $lines {
    puts $line
  }
  exit 0
}

# AGAINST THE CONFIGURATION
set handle [open $::env(POWER_TOML) r]
set text [read $handle]
close $handle
if { ![regexp {\n\[power\]\n(.*?)(?:\n\[|$)} $text -> section] } {
  puts "power_sources: FAIL no \[power\] section in $::env(POWER_TOML)"
  exit 1
}
set differences 0
foreach net_name {VDD VSS} {
  if { ![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $section -> listed] } {
    puts "power_sources: FAIL no sources.$net_name in the \[power\] section"
    incr differences
    continue
  }
  set listed [regexp -all -inline {\["\w+", [-\d.]+, [-\d.]+\]} $listed]
  set missing {}
  foreach point $found($net_name) {
    if { $point ni $listed } {
      lappend missing $point
    }
  }
  set extra {}
  foreach point $listed {
    if { $point ni $found($net_name) } {
      lappend extra $point
    }
  }
  puts [format "power_sources: %s %d feed points from the grid, %d in the configuration, %d missing there, %d not on the grid%s" \
    $net_name [llength $found($net_name)] [llength $listed] [llength $missing] [llength $extra] \
    [expr { [llength $missing] + [llength $extra] ? ", first [lindex [concat $missing $extra] 0]" : "" }]]
  incr differences [expr { [llength $missing] + [llength $extra] }]
}
puts "power_sources: [expr { $differences ? "FAIL" : "PASS" }] [file tail $::env(ODB)] against $::env(POWER_TOML)"
exit [expr { $differences > 0 }]
