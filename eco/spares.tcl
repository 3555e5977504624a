# START
# Release 1.0's routed database, read as it is. Nothing of it moves: the spares and their tie
# cells go into the space that fillers hold, and the fillers give way.
read_db $::env(SPARES_START)
source [file join [file dirname [info script]] .. flow bands.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set geometry [txf_bands]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1

# CLUSTER MIX
# Cells that the design already uses, and the kit's OR2, which the review asked for so that an OR
# term costs one cell. A cluster holds enough for a few gates of a change and two flops. Its cells
# stand in abutting segments, each with one tie cell in its middle for at most eight inputs, so
# that a tie net stays inside its segment.
set segments {
  {flop0 sg13g2_sdfrbpq_1}
  {flop1 sg13g2_sdfrbpq_1}
  {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1}
  {or2 sg13g2_or2_1 and2 sg13g2_and2_1}
  {aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1}
  {inv0 sg13g2_inv_1 buf sg13g2_buf_4 inv1 sg13g2_inv_1}
  {xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1}
  {diode sg13g2_antennanp}
}
set tie_master sg13g2_tielo
set tie_port L_LO
set tie_fanout 8

# CLUSTER SITES
# A grid over the main region at about 210 by 240 um, one column of clusters to every second
# fence column, a row of six along each strip at the height of its register row, and one more
# cluster beside each group of registers that the next change is planned to touch.
set sites {}
set main_x {1806 2018 2231 2443}
set main_y {130 370 610 850 1090 1330 1570 1810}
foreach y $main_y {
  foreach x $main_x {
    lappend sites [list main $x $y]
  }
}
set strip_x {100 360 620 880 1140 1400}
set strip_y {250 890 1525}
foreach y $strip_y {
  foreach x $strip_x {
    lappend sites [list strip $x $y]
  }
}
lappend sites {select 1700 800} ;# take_spe, spe_fill
lappend sites {select 1860 700} ;# constant
lappend sites {select 1900 1400} ;# first_constant
lappend sites {registers 1912 180}
lappend sites {command 1700 200}

# KEEP-OUTS
# Clusters stay out of the edge channels, where the port buffers sit at their pins, and out of
# the channels between the fence columns and strip pieces, which the clock trunk and the repair
# buffers use. They keep 20 um from every trunk cell.
set edge_margin 25.0
set trunk_margin 20.0
set search 90.0 ;# um from a site to a segment, widened in steps where no run is free
set widest_search 180.0

set main_x0 [dict get $geometry main_x0]
set columns {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend columns [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
  }
}
set columns [lsort -unique -real -index 0 $columns]

set trunk_boxes {}
foreach inst [$block getInsts] {
  if { [string match clock_trunk_* [$inst getName]] } {
    set box [$inst getBBox]
    lappend trunk_boxes [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}

proc in_columns { x0 x1 } {
  foreach column $::columns {
    lassign $column left right
    if { $x0 >= $left && $x1 <= $right } {
      return 1
    }
  }
  return 0
}

proc near_trunk { x0 y0 x1 y1 } {
  foreach box $::trunk_boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr { max(0.0, max($bx0 - $x1, $x0 - $bx1)) }]
    set dy [expr { max(0.0, max($by0 - $y1, $y0 - $by1)) }]
    if { hypot($dx, $dy) < $::trunk_margin } {
      return 1
    }
  }
  return 0
}

# FREE SPACE
# Runs of fillers under two free Metal3 tracks, and the Metal2 wires that cross each row
# (eco/free_runs.py). A segment's pins must miss those wires, so that its tie net reaches them
# without moving another net's wire.
set row_of [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  dict set row_of $origin_y [list $origin_x [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}
set fillers_in [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    set box [$inst getBBox]
    dict lappend fillers_in [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set free {}
set runs_file [open $::env(SPARES_FREE)]
while { [gets $runs_file line] >= 0 } {
  lassign $line y x0 x1
  if { ![dict exists $row_of $y] } {
    error "spares: free run at y $y is on no row"
  }
  lappend free [list $y $x0 $x1]
}
close $runs_file
set metal2 [dict create]
set crossings_file [open $::env(SPARES_METAL2)]
while { [gets $crossings_file line] >= 0 } {
  lassign $line y x0 x1
  dict lappend metal2 $y [list $x0 $x1]
}
close $crossings_file
puts "spares: [llength $free] free runs"

# TRANSMIT CLOCK LEAVES
# A leaf is a clock net that reaches flop clock pins, traced back to its port through buffers,
# inverters and clock gates. The spare list reports each spare flop's nearest tx_clk leaf.
proc clock_root { net } {
  set seen 0
  while { $net ne "NULL" && $seen < 64 } {
    incr seen
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      set input [$driver findITerm CLK]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
set leaf_masters [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCE] ne "NULL" } {
      incr sinks
    }
  }
  if { $sinks == 0 || $driver eq "" || [clock_root $net] ne "tx_clk" } {
    continue
  }
  set box [$driver getBBox]
  lappend leaves [list [$net getName] $sinks [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  dict incr leaf_masters [[$driver getMaster] getName]
}
set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]
puts "spares: [llength $leaves] tx_clk leaves, leaf buffers $leaf_masters"

# A spare flop needs a leaf with room for one more sink within this distance, or a spare leaf
# buffer of its own beside it.
set leaf_reach 100.0
proc open_leaf_near { x y } {
  foreach leaf $::leaves {
    lassign $leaf name sinks leaf_x leaf_y
    if { $sinks < 8 && abs($leaf_x - $x) + abs($leaf_y - $y) <= $::leaf_reach } {
      return 1
    }
  }
  return 0
}

# PLACEMENT
# Each segment goes to the free run that puts it nearest its site, on the site grid, in the row's
# orientation. A used run is cut, and the fillers that it held are removed afterwards.
# The router picks a pin's access points before it sees the wires around it, so a pin is taken as
# reachable only where no crossing, which carries the spacing margin already, overlaps any of it.
proc pin_reachable { pin0 pin1 crossings } {
  foreach crossing $crossings {
    lassign $crossing cut0 cut1
    if { $cut1 > $pin0 && $cut0 < $pin1 } {
      return 0
    }
  }
  return 1
}

proc place_segment { insts site_x site_y } {
  # Pins that a tie net reaches, as x offsets from the segment's left edge
  set width 0
  set pins {}
  foreach inst $insts {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} && [$master getName] ne "sg13g2_antennanp"
           && ([$mterm getIoType] eq "INPUT" || [string match sg13g2_tie* [$master getName]]) } {
        set box [$mterm getBBox]
        lappend pins [list [expr { $width + [$box xMin] }] [expr { $width + [$box xMax] }]]
      }
    }
    incr width [$master getWidth]
  }

  set best ""
  set best_distance 1e9
  set index 0
  foreach run $::free {
    lassign $run y x0 x1
    set run_y [expr { $y / double($::dbu) }]
    if { $x1 - $x0 < $width || abs($run_y - $site_y) > $::search } {
      incr index
      continue
    }
    lassign [dict get $::row_of $y] origin_x orient site_w row_h
    set top [expr { $run_y + $row_h / double($::dbu) }]
    set crossings {}
    if { [dict exists $::metal2 $y] } {
      foreach crossing [dict get $::metal2 $y] {
        lassign $crossing cut0 cut1
        if { $cut1 > $x0 && $cut0 < $x1 } {
          lappend crossings $crossing
        }
      }
    }

    # Site-grid positions, outward from the one nearest the site, until the pins miss every
    # Metal2 crossing
    set nearest [expr { round($site_x * $::dbu - $width / 2.0) }]
    set nearest [expr { min(max($nearest, $x0), $x1 - $width) }]
    set nearest [expr { $origin_x + (($nearest - $origin_x + $site_w - 1) / $site_w) * $site_w }]
    set found ""
    for { set step 0 } { $step < 400 && $found eq "" } { incr step } {
      foreach x [list [expr { $nearest + $step * $site_w }] [expr { $nearest - $step * $site_w }]] {
        if { $x < $x0 || $x + $width > $x1 } {
          continue
        }
        set clear 1
        foreach pin $pins {
          if { ![pin_reachable [expr { $x + [lindex $pin 0] }] [expr { $x + [lindex $pin 1] }] $crossings] } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set found $x
          break
        }
      }
    }
    if { $found eq "" } {
      incr index
      continue
    }
    set x [expr { $found / double($::dbu) }]
    set right [expr { $x + $width / double($::dbu) }]
    set distance [expr { abs(($x + $right) / 2 - $site_x) + abs($run_y - $site_y) }]
    if { $distance < $best_distance && $distance <= $::search
         && $x >= $::core_x0 + $::edge_margin && $right <= $::core_x1 - $::edge_margin
         && $run_y >= $::core_y0 + $::edge_margin && $top <= $::core_y1 - $::edge_margin
         && [in_columns $x $right]
         && ![near_trunk $x $run_y $right $top] } {
      set best [list $index $found $y $orient]
      set best_distance $distance
    }
    incr index
  }
  if { $best eq "" } {
    return 0
  }
  lassign $best index x_dbu y orient
  set x1_dbu $x_dbu
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x1_dbu $y
    $inst setPlacementStatus PLACED
    incr x1_dbu [[$inst getMaster] getWidth]
  }
  lassign [lindex $::free $index] run_y run_x0 run_x1
  set pieces {}
  if { $x_dbu > $run_x0 } {
    lappend pieces [list $run_y $run_x0 $x_dbu]
  }
  if { $x1_dbu < $run_x1 } {
    lappend pieces [list $run_y $x1_dbu $run_x1]
  }
  set ::free [lreplace $::free $index $index {*}$pieces]
  lappend ::used [list $y $x_dbu $x1_dbu]
  return 1
}

set used {}
set spare_count 0
set tie_count 0
set clock_buffers 0
set cluster 0
foreach site $sites {
  lassign $site kind site_x site_y
  set prefix [format "spare_%02d" $cluster]
  set cluster_segments $segments
  set flops {}

  # Every input tied low, at most eight pins to a tie cell in the middle of its segment. A flop's
  # clock and reset are tied low too, so it holds zero and is no clock sink. Outputs stay open,
  # and the diode is left unconnected.
  for { set segment_index 0 } { $segment_index < [llength $cluster_segments] } { incr segment_index } {
    # The flops stand first, and a spare leaf buffer has a segment of its own where one of them
    # has no open leaf within reach.
    if { $segment_index == 2 } {
      foreach flop $flops {
        set box [$flop getBBox]
        if { ![open_leaf_near [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
                              [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] } {
          set cluster_segments [linsert $cluster_segments 2 [list clock $leaf_master]]
          incr clock_buffers
          break
        }
      }
    }
    set segment [lindex $cluster_segments $segment_index]
    set insts {}
    set inputs {}
    foreach {name master_name} $segment {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
      lappend insts $inst
      incr spare_count
      if { [$inst findITerm SCE] ne "NULL" } {
        lappend flops $inst
      }
      if { $master_name ne "sg13g2_antennanp" } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] && [$iterm getSigType] in {SIGNAL CLOCK} } {
            lappend inputs $iterm
          }
        }
      }
    }
    if { [llength $inputs] > $tie_fanout } {
      error "spares: segment $segment_index of $prefix has [llength $inputs] inputs"
    }
    if { [llength $inputs] > 0 } {
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie$segment_index]
      set middle [expr { ([llength $insts] + 1) / 2 }]
      set insts [linsert $insts $middle $tie]
      set net [odb::dbNet_create $block ${prefix}_tie${segment_index}_lo]
      [$tie findITerm $tie_port] connect $net
      foreach iterm $inputs {
        $iterm connect $net
      }
      incr tie_count
    }
    set search $::search
    while { ![place_segment $insts $site_x $site_y] } {
      if { $::search >= $widest_search } {
        error "spares: no free run for [[lindex $insts 0] getName] within $::search um of ($site_x, $site_y)"
      }
      set ::search [expr { $::search + 30.0 }]
      puts "spares: [[lindex $insts 0] getName] searched to $::search um of ($site_x, $site_y)"
    }
    set ::search $search
  }
  incr cluster
}
puts "spares: $cluster clusters, $spare_count spare cells ($clock_buffers spare leaf buffers), $tie_count tie cells"

# FILLERS
# Fillers under a spare are removed and the gaps left beside the spares are filled again.
set removed 0
foreach entry $used {
  lassign $entry y x0 x1
  foreach filler [dict get $fillers_in $y] {
    lassign $filler filler_x0 filler_x1 inst
    if { $filler_x0 < $x1 && $filler_x1 > $x0 } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  dict set fillers_in $y [lmap filler [dict get $fillers_in $y] {
    lassign $filler filler_x0 filler_x1
    if { $filler_x0 < $x1 && $filler_x1 > $x0 } { continue }
    set filler
  }]
}
set before [llength [$block getInsts]]
filler_placement -prefix SPAREFILL_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
puts "spares: $removed fillers removed, [expr { [llength [$block getInsts]] - $before }] placed in the gaps"

# SUPPLIES AND HOLDS
# The spares keep their place and size through every later repair.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
check_placement -verbose

write_db $::env(SPARES_DIR)/spares_placed.odb
write_def $::env(SPARES_DIR)/spares_placed.def
