source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_dbu [$block getDbUnitsPerMicron]

# SECOND PASS
# The hook runs again after the placement repair. The spares of the first pass stay as they
# are, and the run stops if any of them has lost its hold.
set existing 0
set loose {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  incr existing
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch] } {
    lappend loose [$inst getName]
  }
}
if { [llength $loose] > 0 } {
  error "spares: [llength $loose] spare cells are no longer held: [lrange $loose 0 9]"
}
if { $existing > 0 } {
  puts "spares: $existing spare cells already placed and held, left as they are"
  return
}

# CLUSTER MIX
# Each line is one tie group: its cells share one sg13g2_tielo, at most eight inputs to it. The
# leaf buffer stands beside the two flops, so that a change can clock a spare flop from it
# without loading a leaf of the tree beyond the fanout limit.
set tie_groups {
  {flop0 sg13g2_sdfrbpq_1 leaf sg13g2_buf_16 inv0 sg13g2_inv_1}
  {flop1 sg13g2_sdfrbpq_1 buf sg13g2_buf_4 inv1 sg13g2_inv_1}
  {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 or2 sg13g2_or2_1 and2 sg13g2_and2_1}
  {aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 xor2 sg13g2_xor2_1}
  {mux2 sg13g2_mux2_1 diode sg13g2_antennanp}
}
set tie_master sg13g2_tielo
set tie_port L_LO
set tie_fanout 8

# GEOMETRY
set geometry [txf_bands]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set macros_x1 [dict get $geometry macros_x1]
set row_h [dict get $geometry row_h]
set site_w [dict get $geometry site_w]
set ::spare_core_x0 [expr { round($core_x0 * $::spare_dbu) }]
set ::spare_core_y0 [expr { round($core_y0 * $::spare_dbu) }]
set ::spare_site [expr { round($site_w * $::spare_dbu) }]
set ::spare_row_h [expr { round($row_h * $::spare_dbu) }]
set site_count [expr { int(round(($core_x1 - $core_x0) / $site_w)) }]
set row_count [expr { int(round(($core_y1 - $core_y0) / $row_h)) }]

proc site_of { x } {
  return [expr { int(floor(($x * $::spare_dbu - $::spare_core_x0) / double($::spare_site) + 1e-6)) }]
}

proc row_of { y } {
  return [expr { int(floor(($y * $::spare_dbu - $::spare_core_y0) / double($::spare_row_h) + 1e-6)) }]
}

# Marks the sites of a box, in microns, with one character on every row that it covers. Inner
# keeps only the sites and rows that lie wholly inside the box.
proc mark_box { x0 y0 x1 y1 mark { inner 0 } } {
  if { $inner } {
    set first [expr { int(ceil(($x0 * $::spare_dbu - $::spare_core_x0) / double($::spare_site) - 1e-6)) }]
    set last [expr { int(floor(($x1 * $::spare_dbu - $::spare_core_x0) / double($::spare_site) + 1e-6)) - 1 }]
    set bottom [expr { int(ceil(($y0 * $::spare_dbu - $::spare_core_y0) / double($::spare_row_h) - 1e-6)) }]
    set top [expr { int(floor(($y1 * $::spare_dbu - $::spare_core_y0) / double($::spare_row_h) + 1e-6)) - 1 }]
  } else {
    set first [site_of $x0]
    set last [expr { int(ceil(($x1 * $::spare_dbu - $::spare_core_x0) / double($::spare_site) - 1e-6)) - 1 }]
    set bottom [row_of $y0]
    set top [expr { int(ceil(($y1 * $::spare_dbu - $::spare_core_y0) / double($::spare_row_h) - 1e-6)) - 1 }]
  }
  set first [expr { max($first, 0) }]
  set last [expr { min($last, $::spare_sites - 1) }]
  if { $last < $first } {
    return
  }
  set fill [string repeat $mark [expr { $last - $first + 1 }]]
  for { set row [expr { max($bottom, 0) }] } { $row <= min($top, $::spare_rows - 1) } { incr row } {
    set ::spare_map($row) [string replace $::spare_map($row) $first $last $fill]
  }
}

# SITE MAP
# One string a row, one character a site: "." free and open to spares outside any fence, a
# character of its own for each fence box, "o" free but kept for others, "x" taken or off the
# rows. Spares outside the fences keep clear of the core edges, where the port buffers stand,
# of the macros with the two rows under each for the macro input hold buffers, of the mouth
# between the macros and the main fences, and of the channels between fence boxes, which the
# tree, the repair and the hold buffers use.
set edge_margin 25.0
set macro_margin 15.0
set fence_margin 10.0
set ::spare_sites $site_count
set ::spare_rows $row_count
array unset ::spare_map
for { set row 0 } { $row < $row_count } { incr row } {
  set ::spare_map($row) [string repeat o $site_count]
}
mark_box [expr { $core_x0 + $edge_margin }] [expr { $core_y0 + $edge_margin }] \
  [expr { $core_x1 - $edge_margin }] [expr { $core_y1 - $edge_margin }] . 1

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    mark_box [expr { [$box xMin] / double($::spare_dbu) - $macro_margin }] \
      [expr { [$box yMin] / double($::spare_dbu) - $macro_margin }] \
      [expr { [$box xMax] / double($::spare_dbu) + $macro_margin }] \
      [expr { [$box yMax] / double($::spare_dbu) + $macro_margin }] o
  }
}

set fence_boxes {}
set mouth_x1 $core_x1
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set x0 [expr { [$box xMin] / double($::spare_dbu) }]
    set x1 [expr { [$box xMax] / double($::spare_dbu) }]
    lappend fence_boxes [list $region $x0 [expr { [$box yMin] / double($::spare_dbu) }] \
      $x1 [expr { [$box yMax] / double($::spare_dbu) }]]
    if { $x0 > $macros_x1 } {
      set mouth_x1 [expr { min($mouth_x1, $x0) }]
    }
  }
}
mark_box $macros_x1 $core_y0 $mouth_x1 $core_y1 o
foreach entry $fence_boxes {
  lassign $entry region x0 y0 x1 y1
  mark_box [expr { $x0 - $fence_margin }] [expr { $y0 - $fence_margin }] \
    [expr { $x1 + $fence_margin }] [expr { $y1 + $fence_margin }] o
}
array unset ::spare_fence
set index 0
foreach entry $fence_boxes {
  lassign $entry region x0 y0 x1 y1
  set mark [format %c [expr { 0x100 + $index }]]
  set ::spare_fence($mark) $region
  mark_box $x0 $y0 $x1 $y1 $mark 1
  incr index
}

# Sites that no row covers, and every placed cell
array set covered {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if { ($x - $::spare_core_x0) % $::spare_site != 0 || ($y - $::spare_core_y0) % $::spare_row_h != 0 } {
    error "spares: row [$row getName] is off the site grid of the core"
  }
  set index [expr { ($y - $::spare_core_y0) / $::spare_row_h }]
  set first [expr { ($x - $::spare_core_x0) / $::spare_site }]
  lappend covered($index) [list $first [expr { $first + [$row getSiteCount] - 1 }]]
  set ::spare_orient($index) [$row getOrient]
}
for { set row 0 } { $row < $row_count } { incr row } {
  set line [string repeat x $site_count]
  if { [info exists covered($row)] } {
    foreach span $covered($row) {
      lassign $span first last
      set last [expr { min($last, $site_count - 1) }]
      set line [string replace $line $first $last [string range $::spare_map($row) $first $last]]
    }
  }
  set ::spare_map($row) $line
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  mark_box [expr { [$box xMin] / double($::spare_dbu) }] [expr { [$box yMin] / double($::spare_dbu) }] \
    [expr { [$box xMax] / double($::spare_dbu) }] [expr { [$box yMax] / double($::spare_dbu) }] x
}

# PLACEMENT
# A run of cells takes the free run of sites nearest its target, wholly inside one fence box or
# wholly in the open, on the site grid in its row's orientation, and joins the fence that holds
# it. No run leaves a gap of one site beside it, which the legalizer may refuse. The search
# widens up to the limit, and an empty result means that nothing was found within it.
proc gap_ok { line first last } {
  set before [string index $line [expr { $first - 1 }]]
  set two_before [string index $line [expr { $first - 2 }]]
  set after [string index $line [expr { $last + 1 }]]
  set two_after [string index $line [expr { $last + 2 }]]
  if { $first >= 2 && $before ne "x" && $two_before eq "x" } {
    return 0
  }
  if { $last + 2 < $::spare_sites && $after ne "x" && $two_after eq "x" } {
    return 0
  }
  return 1
}

proc place_run { insts target_x target_y limit } {
  set width 0
  foreach inst $insts {
    incr width [expr { [[$inst getMaster] getWidth] / $::spare_site }]
  }
  set start [expr { [site_of $target_x] - $width / 2 }]
  set target_row [row_of $target_y]
  set best ""
  foreach radius {20.0 40.0 80.0 160.0 320.0} {
    if { $radius > $limit } {
      break
    }
    set reach [expr { int(ceil($radius * $::spare_dbu / $::spare_row_h)) }]
    set span [expr { int(ceil($radius * $::spare_dbu / $::spare_site)) }]
    for { set row [expr { max(0, $target_row - $reach) }] } \
        { $row <= min($::spare_rows - 1, $target_row + $reach) } { incr row } {
      set line $::spare_map($row)
      set window [string range $line [expr { max(0, $start - $span) }] [expr { $start + $width + $span }]]
      set marks [lsort -unique [split [string map {x {} o {}} $window] {}]]
      set row_y [expr { ($::spare_core_y0 + ($row + 0.5) * $::spare_row_h) / double($::spare_dbu) }]
      foreach mark $marks {
        set run [string repeat $mark $width]
        set hits {}
        set from $start
        for { set try 0 } { $try < 8 } { incr try } {
          set hit [string first $run $line $from]
          if { $hit < 0 || $hit > $start + $span } {
            break
          }
          lappend hits $hit
          set from [expr { $hit + 1 }]
        }
        set until [expr { $start + $width - 1 }]
        for { set try 0 } { $try < 8 } { incr try } {
          set hit [string last $run $line $until]
          if { $hit < 0 || $hit < $start - $span } {
            break
          }
          lappend hits $hit
          set until [expr { $hit + $width - 2 }]
        }
        foreach hit $hits {
          if { ![gap_ok $line $hit [expr { $hit + $width - 1 }]] } {
            continue
          }
          set x [expr { ($::spare_core_x0 + ($hit + $width / 2.0) * $::spare_site) / double($::spare_dbu) }]
          set distance [expr { abs($x - $target_x) + abs($row_y - $target_y) }]
          if { $distance <= $limit && ($best eq "" || $distance < [lindex $best 0]) } {
            set best [list $distance $row $hit $mark]
          }
        }
      }
    }
    if { $best ne "" && [lindex $best 0] <= $radius } {
      break
    }
  }
  if { $best eq "" } {
    return ""
  }
  lassign $best distance row hit mark
  set ::spare_map($row) [string replace $::spare_map($row) $hit [expr { $hit + $width - 1 }] \
    [string repeat x $width]]
  set x [expr { $::spare_core_x0 + $hit * $::spare_site }]
  foreach inst $insts {
    $inst setOrient $::spare_orient($row)
    $inst setLocation $x [expr { $::spare_core_y0 + $row * $::spare_row_h }]
    $inst setPlacementStatus FIRM
    if { [info exists ::spare_fence($mark)] } {
      [lindex [$::spare_fence($mark) getGroups] 0] addInst $inst
    }
    incr x [[$inst getMaster] getWidth]
  }
  return $distance
}

proc place_spare { inst target_x target_y } {
  set distance [place_run [list $inst] $target_x $target_y 320.0]
  if { $distance eq "" } {
    error "spares: no free site for [$inst getName] within 320 um of ($target_x, $target_y)"
  }
  return $distance
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::spare_dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu }]]
}

# CLUSTER SITES
# Clusters beside the registers that a change of function is likeliest to touch come first,
# so that they get the nearest free sites: the inserter register at the east end of each strip,
# the inserter's select registers, the register block, the command decoder and the SPE fill
# flag. Each stands at the register nearest the centroid of its group. A grid at about 210 um
# follows over the main region and along the middle of each strip.
set pitch 210.0
set named {
  {^u_inserter\.insert_data} band
  {^u_inserter\.(?!insert_data)} all
  {^u_regs\.} all
  {^u_cmd\.} all
  {^u_spe_in\.spe_fill} all
}
array unset members
foreach inst [$block getInsts] {
  if { [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set group 0
  foreach {pattern by} $named {
    if { [regexp -- $pattern $name] } {
      lassign [center $inst] x y
      set part 0
      if { $by eq "band" } {
        foreach band [lrange [dict get $geometry bands] 1 end] {
          if { $y >= [dict get $band band_y0] } {
            incr part
          }
        }
      }
      lappend members($group,$part) [list $x $y]
      break
    }
    incr group
  }
}
set sites {}
set group 0
foreach {pattern by} $named {
  set keys [lsort [array names members $group,*]]
  if { [llength $keys] == 0 } {
    error "spares: no register matches $pattern"
  }
  foreach key $keys {
    set points $members($key)
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr { $sum_x + [lindex $point 0] }]
      set sum_y [expr { $sum_y + [lindex $point 1] }]
    }
    set mean_x [expr { $sum_x / [llength $points] }]
    set mean_y [expr { $sum_y / [llength $points] }]
    set nearest [lindex [lsort -real -index 0 [lmap point $points {
      list [expr { abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y) }] {*}$point
    }]] 0]
    lappend sites [lrange $nearest 1 2]
  }
  incr group
}

set main_x0 [dict get $geometry main_x0]
set columns [expr { max(1, int(round(($core_x1 - $main_x0) / $pitch))) }]
set rows [expr { max(1, int(round(($core_y1 - $core_y0) / $pitch))) }]
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    lappend sites [list [expr { $main_x0 + ($column + 0.5) * ($core_x1 - $main_x0) / $columns }] \
      [expr { $core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows }]]
  }
}
set columns [expr { max(1, int(round(($macros_x1 - $core_x0) / $pitch))) }]
foreach band [dict get $geometry bands] {
  set y [expr { ([dict get $band strip_y0] + [dict get $band strip_y1]) / 2 }]
  for { set column 0 } { $column < $columns } { incr column } {
    lappend sites [list [expr { $core_x0 + ($column + 0.5) * ($macros_x1 - $core_x0) / $columns }] $y]
  }
}

# CLUSTERS
# Every input is tied low: data, scan data, scan enable, reset and clock of a flop too, so it
# holds zero, is no clock sink and joins no chain. Outputs stay open and the diode unconnected.
set spare_count 0
set tie_count 0
set tie_nets {}
set cluster 0
set clusters {}
foreach site $sites {
  set prefix [format spare_%02d $cluster]
  set cells [dict create]
  set group_names {}
  set index 0
  foreach group $tie_groups {
    set inputs {}
    foreach {name master_name} $group {
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        error "spares: master $master_name is not loaded"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      dict set cells $name $inst
      incr spare_count
      if { [$master getType] eq "CORE_ANTENNACELL" } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getSigType] in {SIGNAL CLOCK} } {
          lappend inputs $iterm
        }
      }
    }
    if { [llength $inputs] > $tie_fanout } {
      error "spares: tie group $index of $prefix has [llength $inputs] inputs, over $tie_fanout"
    }
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie$index]
    set net [odb::dbNet_create $block ${prefix}_tie${index}_lo]
    [$tie findITerm $tie_port] connect $net
    foreach iterm $inputs {
      $iterm connect $net
    }
    lappend tie_nets $net
    dict set cells tie$index $tie
    lappend group_names [concat [dict keys $group] tie$index]
    incr tie_count
    incr index
  }
  lappend clusters [list $site $cells $group_names]
  incr cluster
}

# Places a tie group as one run with its tie cell in the middle, where such a run is free
# within reach of the target. Otherwise the widest cell takes the target, the others stand
# beside it, and the tie cell at the centre of its loads.
proc place_group { names cells target_x target_y reach } {
  set insts [lmap name $names { dict get $cells $name }]
  set tie [dict get $cells [lindex $names end]]
  set run [linsert [lrange $insts 0 end-1] [expr { ([llength $insts] - 1) / 2 }] $tie]
  if { [place_run $run $target_x $target_y $reach] ne "" } {
    return
  }
  set order [lsort -command { apply {{a b} {
    expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] } }} } [lrange $insts 0 end-1]]
  place_spare [lindex $order 0] $target_x $target_y
  lassign [center [lindex $order 0]] anchor_x anchor_y
  foreach inst [lrange $order 1 end] {
    place_spare $inst $anchor_x $anchor_y
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [lrange $insts 0 end-1] {
    lassign [center $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  place_spare $tie [expr { $sum_x / ([llength $insts] - 1) }] [expr { $sum_y / ([llength $insts] - 1) }]
}

# The two flops stand on either side of the leaf buffer, with the tie cells of their groups
# between them, where such a run is free near the site. The rest of each group goes beside
# the leaf buffer then. Otherwise each group stands on its own, the second flop's group
# within a few microns of the leaf buffer where it can.
set cluster_reach 60.0 ;# um from the site to the run of the flops and the leaf buffer
set group_reach 40.0
set flop_reach 15.0
set joined 0
set flop_names {flop0 tie0 leaf tie1 flop1}
foreach entry $clusters {
  lassign $entry site cells group_names
  lassign $site site_x site_y
  set flop_run [lmap name $flop_names { dict get $cells $name }]
  if { [place_run $flop_run $site_x $site_y $cluster_reach] ne "" } {
    incr joined
    lassign [center [dict get $cells leaf]] leaf_x leaf_y
    foreach name [concat [lindex $group_names 0] [lindex $group_names 1]] {
      if { $name ni $flop_names } {
        place_spare [dict get $cells $name] $leaf_x $leaf_y
      }
    }
  } else {
    place_group [lindex $group_names 0] $cells $site_x $site_y $group_reach
    lassign [center [dict get $cells leaf]] leaf_x leaf_y
    place_group [lindex $group_names 1] $cells $leaf_x $leaf_y $flop_reach
  }
  foreach names [lrange $group_names 2 end] {
    place_group $names $cells $site_x $site_y $group_reach
  }
}

# SUPPLIES AND HOLDS
# The global connection skips cells marked dont_touch, so the supplies are joined first. FIRM
# keeps the spares out of every later legalization, and dont_touch out of every repair.
global_connect
set open_supply {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend open_supply [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  $inst setDoNotTouch 1
}
if { [llength $open_supply] > 0 } {
  error "spares: [llength $open_supply] supply pins open: [lrange $open_supply 0 9]"
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# REPORT
set farthest 0.0
set leaf_farthest 0.0
foreach entry $clusters {
  lassign $entry site cells
  lassign [center [dict get $cells leaf]] leaf_x leaf_y
  dict for {name inst} $cells {
    lassign [center $inst] x y
    set farthest [expr { max($farthest, abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])) }]
    if { [string match flop* $name] } {
      set leaf_farthest [expr { max($leaf_farthest, abs($x - $leaf_x) + abs($y - $leaf_y)) }]
    }
  }
}
puts [format "spares: %d clusters, %d spare cells and %d tie cells, %d clusters with their flops and leaf\
  buffer in one run, every cell within %.1f um of its site, every flop within %.1f um of its leaf buffer" \
  $cluster $spare_count $tie_count $joined $farthest $leaf_farthest]
check_placement -verbose
