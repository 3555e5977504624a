source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set geometry [txf_bands]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1

set column_width 96.0 ;# microns of fence between two channels
set channel 14.0 ;# microns, free for repair, hold and clock buffers
set band_channel 30.0 ;# microns, between the main areas of two bands
set mouth_channel 40.0 ;# microns, where the strip buses enter the main region
set edge_channel 20.0 ;# microns, port buffers along the east and south edges
set fill 0.58 ;# cell area over main fence area, under the placement density
set logic_gap 80.0 ;# microns between two logic fences of a strip, where the strip buses pass
set port_gap 40.0 ;# microns between the control and the port fence of strip 1
# The port fence takes the west end of strip 1 from the macro halo up to the logic rows' top, in
# wider columns: its ohp_clk paths have 16 ns, and its cells fill less of it so.
set port_column_width 190.0
set max_fill 0.62 ;# limit for every fence
set net_limit 24 ;# pins, larger nets are controls and join no cells

# The placer counts every placement blockage of the block against the free area of each fence,
# wherever the blockage lies, and a fence then gets a negative target density (GPL-0302) and
# diverges (GPL-0305). Rows are cut under the macros and their halos instead.
if { [llength [$block getBlockages]] > 0 } {
  error "regions: [llength [$block getBlockages]] placement blockages, which the fences cannot take"
}

# MEMBERS BY NAME
array set group_of {}
array set matched {}
foreach inst [$block getInsts] {
  set member [txf_band_member [$inst getName]]
  if { [llength $member] == 0 || [$inst findITerm CLK] == "NULL" } {
    continue
  }
  lassign $member area band rule
  set group_of([$inst getName]) "$area,$band"
  incr matched($rule)
}
set rule_count [expr { [llength $::txf_band_rules] / 3 }]
for { set rule 0 } { $rule < $rule_count } { incr rule } {
  if { ![info exists matched($rule)] } {
    error "regions: rule [lindex $::txf_band_rules [expr { 3 * $rule + 2 }]] matches no register"
  }
}
set named [array size group_of]

# MEMBERS BY CONNECTION
# Flat synthesis leaves the logic between the registers without names. Logic cells that drive
# one another through small nets form a cluster, bounded by registers, clock gates and macros. A
# cluster whose bounding registers all belong to one group joins that group, so the select and
# XOR logic of a lane follows its registers, and logic that also reaches free registers or
# another band stays free. A cluster between the strip and the main registers of one band, such
# as a byte-lane mux, joins the main fence. Two loads of one net are not joined by it, and large
# nets are controls that join nothing.
proc free_logic { inst } {
  return [expr { ![[$inst getMaster] isBlock] && [$inst findITerm CLK] == "NULL"
                 && [$inst findITerm GCLK] == "NULL" }]
}

# Driver and loads of the small nets that a cell drives, and the drivers of its small inputs
proc neighbours { inst } {
  upvar net_limit net_limit
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $net_limit } {
      continue
    }
    set drives [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if { $other != $iterm && ($drives || [$other isOutputSignal]) } {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

array set visited {}
set clusters 0
set left_free 0
foreach seed [$block getInsts] {
  if { [info exists visited([$seed getName])] || [info exists group_of([$seed getName])] || ![free_logic $seed] } {
    continue
  }
  set visited([$seed getName]) 1
  set cluster [list $seed]
  set bounds {}
  set queue [list $seed]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue inst]
    foreach other [neighbours $inst] {
      set name [$other getName]
      if { [info exists group_of($name)] } {
        set bound $group_of($name)
      } elseif { ![free_logic $other] } {
        set bound free
      } else {
        if { ![info exists visited($name)] } {
          set visited($name) 1
          lappend cluster $other
          lappend queue $other
        }
        continue
      }
      if { [lsearch -exact $bounds $bound] < 0 } {
        lappend bounds $bound
      }
    }
  }
  incr clusters
  set cluster_bands [lsort -unique [lmap bound $bounds { lindex [split $bound ,] 1 }]]
  if { [lsearch -exact $bounds free] < 0 && [llength $cluster_bands] == 1 } {
    set target [lindex $bounds 0]
    foreach area { port insert main } {
      if { [lsearch -exact $bounds "$area,$cluster_bands"] >= 0 } {
        set target "$area,$cluster_bands"
      }
    }
    foreach inst $cluster {
      set joined([$inst getName]) $target
    }
  } else {
    incr left_free [llength $cluster]
  }
}
foreach name [array names joined] {
  set group_of($name) $joined($name)
}

# FENCE BOXES
# The main area of a band is cut into columns and the strip into pieces, so that a buffer that
# the later steps drop inside a fence is legalized at most half a column away. A band's main
# fence is as tall as its cells need at the fill below and stands at the top of the band. Under
# each strip's register row, the inserter fence takes the east end of the strip, against the
# mouth. In strip 1 the control fence lies west of it, at the width that its cells need, and the
# port fence takes the rest of the strip west of the control fence. A cluster between the port and
# the control registers, such as the command FIFO's read mux, joins the port fence, and one
# between either and an inserter or main register joins that.

# Box edges lie on the site and row grid, inside the wanted box, since the legalizer's region
# check fails every cell that a box edge cuts (DPL-0008)
proc inward { low high grid origin } {
  set low [expr { $origin + ceil(($low - $origin) / $grid - 1e-6) * $grid }]
  set high [expr { $origin + floor(($high - $origin) / $grid + 1e-6) * $grid }]
  return [list $low $high]
}

proc columns { x0 x1 y0 y1 { goal 0 } } {
  upvar column_width column_width channel channel geometry geometry
  if { $goal == 0 } {
    set goal $column_width
  }
  lassign [dict get $geometry core] core_x0 core_y0
  lassign [inward $y0 $y1 [dict get $geometry row_h] $core_y0] y0 y1
  set count [expr { max(1, int(round(($x1 - $x0 + $channel) / ($goal + $channel)))) }]
  set width [expr { ($x1 - $x0 - ($count - 1) * $channel) / $count }]
  set boxes {}
  for { set index 0 } { $index < $count } { incr index } {
    set left [expr { $x0 + $index * ($width + $channel) }]
    lassign [inward $left [expr { $left + $width }] [dict get $geometry site_w] $core_x0] left right
    lappend boxes [list $left $y0 $right $y1]
  }
  return $boxes
}

proc cell_area { names } {
  set block [ord::get_db_block]
  set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}

foreach name [array names group_of] {
  lappend members($group_of($name)) $name
}
foreach key { main,0 main,1 main,2 strip,0 strip,1 strip,2 insert,0 insert,1 insert,2 port,1 control,1 } {
  if { ![info exists members($key)] } {
    error "regions: no cell belongs to [string map {, _band} $key]"
  }
}

set row_h [dict get $geometry row_h]
set main_x0 [expr { [dict get $geometry main_x0] + $mouth_channel }]
set main_x1 [expr { $core_x1 - $edge_channel }]
set column_count [llength [columns $main_x0 $main_x1 0 1]]
set column_share [expr { 1 - ($column_count - 1) * $channel / ($main_x1 - $main_x0) }]
set strip_x0 [expr { $core_x0 + $edge_channel }]
set strip_x1 [expr { [dict get $geometry macros_x1] - $::txf_halo_x }]
set band_index 0
foreach band [dict get $geometry bands] {
  set low [expr { $band_index == 0 ? $core_y0 + $edge_channel : [dict get $band band_y0] + $band_channel / 2 }]
  set high [expr { $band_index == 2 ? $core_y1 - $edge_channel : [dict get $band band_y1] - $band_channel / 2 }]
  set need [expr { [cell_area $members(main,$band_index)] / $fill / $column_share / ($main_x1 - $main_x0) }]
  set need [expr { ceil($need / $row_h) * $row_h }]
  set boxes(main,$band_index) [columns $main_x0 $main_x1 [expr { max($low, $high - $need) }] $high]

  lassign [txf_register_row $band_index] row_y0 row_y1
  set boxes(strip,$band_index) [columns $strip_x0 $strip_x1 $row_y0 $row_y1]

  # Logic rows under the register row, east to west: inserter, then control, then port
  set logic_y0 [expr { $band_index == 0 ? $core_y0 + $edge_channel : [dict get $band strip_y0] + $::txf_halo_y + $channel }]
  set logic_y1 [expr { $row_y0 - $channel }]
  set logic_x1 $strip_x1
  foreach area { insert control port } {
    if { ![info exists members($area,$band_index)] } {
      continue
    }
    set area_y0 $logic_y0
    set goal $column_width
    if { $area == "port" } {
      set logic_x1 [expr { $logic_x1 + $logic_gap - $port_gap }]
      set width [expr { $logic_x1 - $strip_x0 }]
      set area_y0 [expr { [dict get $band strip_y0] + $::txf_halo_y }]
      set goal $port_column_width
    } else {
      set width [expr { [cell_area $members($area,$band_index)] / $fill / ($logic_y1 - $logic_y0) }]
      set width [expr { $column_width * ceil($width / $column_width) + $channel * (ceil($width / $column_width) - 1) }]
    }
    if { $logic_x1 - $width < $strip_x0 - 1e-6 } {
      error [format "regions: %s_band%d needs %.1f um of strip %d west of x %.1f, which ends at %.1f" \
        $area $band_index $width $band_index $logic_x1 $strip_x0]
    }
    set boxes($area,$band_index) [columns [expr { $logic_x1 - $width }] $logic_x1 $area_y0 $logic_y1 $goal]
    set logic_x1 [expr { $logic_x1 - $width - $logic_gap }]
  }
  incr band_index
}

# FENCES
proc um_to_dbu { value } {
  return [expr { int(round($value * [[ord::get_db_tech] getDbUnitsPerMicron])) }]
}

foreach key [lsort [array names boxes]] {
  set area_name [string map {, _band} $key]
  set region [odb::dbRegion_create $block $area_name]
  $region setRegionType EXCLUSIVE
  set fence_area 0.0
  foreach box $boxes($key) {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
    set fence_area [expr { $fence_area + ($x1 - $x0) * ($y1 - $y0) }]
  }
  set fence($key) $fence_area
  set group [odb::dbGroup_create $region $area_name]
  foreach name $members($key) {
    $group addInst [$block findInst $name]
  }
}

# REPORT
foreach key [lsort [array names boxes]] {
  set group_area [cell_area $members($key)]
  set share [expr { $group_area / $fence($key) }]
  puts [format "regions: %-12s %2d boxes, %6d cells, %8.0f um2 in %8.0f um2, fill %.2f" \
    [string map {, _band} $key] [llength $boxes($key)] [llength $members($key)] $group_area $fence($key) $share]
  if { $share > $max_fill } {
    error [format "regions: %s is filled to %.2f, more than %.2f" [string map {, _band} $key] $share $max_fill]
  }
}
puts "regions: $named registers by name, [array size joined] cells by connection in $clusters clusters,\
  $left_free cells left free"
