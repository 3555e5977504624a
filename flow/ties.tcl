# TIE CELLS
# The floorplan gives every tied pin a tie cell of its own, some 10,000 on this block. Once the
# loads are placed, pins in one square of the grid below share a tie cell, up to the kit's
# fanout limit of eight. A shared tie net then spans at most one square, so it stays short and
# its capacitance far inside the limit.
set tie_grid 30.0
set tie_fanout 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set squares [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    incr before
    set net [[$inst findITerm $port] getNet]
    foreach load [$net getITerms] {
      if { [$load getInst] eq $inst } {
        continue
      }
      set box [$load getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set key [expr { int($x / ($tie_grid * $dbu)) }],[expr { int($y / ($tie_grid * $dbu)) }]
      dict lappend squares $key [list $x $y $inst $load]
    }
    if { [llength [$net getBTerms]] > 0 } {
      error "ties: $master [$inst getName] drives a port"
    }
  }

  set after 0
  dict for {key loads} $squares {
    set loads [lsort -integer -index 0 $loads]
    for { set first 0 } { $first < [llength $loads] } { incr first $tie_fanout } {
      set group [lrange $loads $first [expr { $first + $tie_fanout - 1 }]]
      set keep [lindex $group 0 2]
      set shared [[$keep findITerm $port] getNet]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x y inst load
        incr sum_x $x
        incr sum_y $y
        if { $inst eq $keep } {
          continue
        }
        set old [$load getNet]
        $load disconnect
        $load connect $shared
        if { [llength [$old getITerms]] == 1 } {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $old
        }
      }
      $keep setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $keep setPlacementStatus PLACED
      incr after
    }
  }
  puts "ties: $master $before cells before sharing, $after after"
}
