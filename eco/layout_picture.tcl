# LAYOUT PICTURE OF RELEASES 1.1 AND 1.2
# The routing view as for release 1.0, about 560 pixels wide, for runs/. Each spare cluster is
# marked as a marker of its own around its cells, grown by 15 um so that it shows at this scale.
# Given a spare list with a column "used" (PICTURE_USED), only the used spares are marked, each
# cluster around those of its spares.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set ::picture_resolution 4.5 ;# microns a pixel
set grow 15000

set used {}
if { [info exists ::env(PICTURE_USED)] } {
  set list [open $::env(PICTURE_USED)]
  foreach line [split [read $list] "\n"] {
    set fields [split $line ,]
    if { [lindex $fields 6] eq "yes" } {
      dict set used [lindex $fields 0] 1
    }
  }
  close $list
  if { [dict size $used] == 0 } {
    error "layout_picture: no used spare in $::env(PICTURE_USED)"
  }
}

array set boxes {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] } {
    continue
  }
  if { [dict size $used] > 0 && ![dict exists $used [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [info exists boxes($cluster)] } {
    lassign $boxes($cluster) x0 y0 x1 y1
    set boxes($cluster) [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  } else {
    set boxes($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The markers are read as a router violation report, the form that the viewer loads
set report_file [file join [file dirname $::env(PICTURE_ODB)] spare_clusters.rpt]
set report [open $report_file w]
foreach cluster [lsort [array names boxes]] {
  lassign $boxes($cluster) x0 y0 x1 y1
  puts $report "violation type: spare cluster $cluster"
  puts $report "\tsrcs: inst:spare_${cluster}_flop0"
  puts $report [format "\tbbox = (%.3f, %.3f) - (%.3f, %.3f) on Layer Metal1" \
    [expr { ($x0 - $grow) / 1000.0 }] [expr { ($y0 - $grow) / 1000.0 }] \
    [expr { ($x1 + $grow) / 1000.0 }] [expr { ($y1 + $grow) / 1000.0 }]]
}
close $report
set category [odb::dbMarkerCategory_fromTR [$block getChip] "spare clusters" $report_file]
puts "layout_picture: [array size boxes] spare clusters marked"

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::select_marker_category $category
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
