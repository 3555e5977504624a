source [file join [file dirname [info script]] bands.tcl]

# SETTINGS
# Hook scripts run inside a procedure of the flow, so what the procedures here share is global.
set ::block [ord::get_db_block]
set ::dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]

set clock_port tx_clk
set ::trunk_master sg13g2_buf_16
set ::macro_buffer_master sg13g2_buf_8
set ::trunk_prefix clock_trunk_
set ::chain_master sg13g2_inv_16
set ::trunk_step 800.0 ;# microns between trunk inverters, on Metal4 and Metal5
set ::tap_span 800.0 ;# microns, widest cluster of one region
set ::tap_fanout 8
set ::hub_merge 100.0 ;# microns, a cluster this near the region hub shares it
set ::macro_clearance 3.0 ;# microns outside a macro halo
set ::gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set ::clone_size 64 ;# registers at most on one copy
set ::gate_leaf_levels 1 ;# leaf levels under every gate copy, as under a full copy
set ::leaf_master sg13g2_buf_8
set ::leaf_span 150.0 ;# microns of box half perimeter above which a leaf takes the trunk buffer
set ::leaf_prefix clock_leaf_
set ::padding_master sg13g2_buf_4
set ::padding_step 0.125 ;# ns, first guess of one padding buffer at slow
set ::macro_lead 0.2 ;# ns before the latest register tap
set ::balance_taps {}
set ::gate_clones 0

proc to_dbu { value } {
  return [expr { int(round($value * $::dbu)) }]
}

proc to_um { value } {
  return [expr { $value / $::dbu }]
}

proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [to_um $x] [to_um $y]]
}

proc centroid { points } {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  set count [llength $points]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# FLOORPLAN
# Macro boxes with their halos are kept free of trunk buffers. Strips are the bands between
# macro rows, the main region lies east of the macros, and the trunk crosses a macro row in
# the gap between the two macro columns.
set core [$::block getCoreArea]
set ::core_x0 [to_um [$core xMin]]
set ::core_y0 [to_um [$core yMin]]
set ::core_x1 [to_um [$core xMax]]
set ::core_y1 [to_um [$core yMax]]
set die [$::block getDieArea]
set die_cx [to_um [expr { ([$die xMin] + [$die xMax]) / 2 }]]

set ::keepouts {}
set macro_x1 $::core_x0
set column_x0 {}
set column_x1 {}
set row_y0 {}
set row_y1 {}
foreach inst [$::block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [to_um [$box xMin]]
  set y0 [to_um [$box yMin]]
  set x1 [to_um [$box xMax]]
  set y1 [to_um [$box yMax]]
  lappend ::keepouts [list [expr { $x0 - $::txf_halo_x }] [expr { $y0 - $::txf_halo_y }] \
    [expr { $x1 + $::txf_halo_x }] [expr { $y1 + $::txf_halo_y }]]
  set macro_x1 [expr { max($macro_x1, $x1) }]
  foreach {list value} [list column_x0 $x0 column_x1 $x1 row_y0 $y0 row_y1 $y1] {
    if { [lsearch -real [set $list] $value] < 0 } {
      lappend $list $value
    }
  }
}
set column_x0 [lsort -real $column_x0]
set column_x1 [lsort -real $column_x1]
set row_y0 [lsort -real $row_y0]
set ::row_y1 [lsort -real $row_y1]
if { [llength $column_x0] != 2 || [llength $row_y0] != 3 } {
  error "clock trunk expects two macro columns and three macro rows"
}
set ::main_x0 [expr { $macro_x1 + $::txf_halo_x }]
set ::gap_x [expr { ([lindex $column_x1 0] + [lindex $column_x0 1]) / 2 }]

# Strip b spans from the top of macro row b-1 (or the core edge) to the bottom of row b.
set ::strip_y0 [list $::core_y0 [lindex $::row_y1 0] [lindex $::row_y1 1]]
set ::strip_y1 $row_y0

proc blocked { x y } {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return $box
    }
  }
  return ""
}

# Moves a point out of a macro halo to the nearest side that is free and inside the core.
proc free_point { x y } {
  set box [blocked $x $y]
  if { $box == "" } {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set margin $::macro_clearance
  set best ""
  set best_distance 1e12
  foreach candidate [list [list $x [expr { $y0 - $margin }]] [list $x [expr { $y1 + $margin }]] \
                          [list [expr { $x0 - $margin }] $y] [list [expr { $x1 + $margin }] $y]] {
    lassign $candidate cx cy
    if { $cx < $::core_x0 || $cx > $::core_x1 || $cy < $::core_y0 || $cy > $::core_y1 } {
      continue
    }
    if { [blocked $cx $cy] != "" } {
      continue
    }
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no free place near ($x, $y) for a clock buffer"
  }
  return $best
}

proc region_of { x y } {
  set band 0
  foreach edge [lrange $::row_y1 0 end-1] {
    if { $y >= $edge } {
      incr band
    }
  }
  if { $x < $::main_x0 } {
    return "strip$band"
  }
  return "main$band"
}

# BUFFER PLACEMENT
proc add_buffer { name master x y input_net } {
  set master_object [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $master_object $name]
  lassign [free_point $x $y] x y
  $inst setLocation [to_dbu [expr { $x - [to_um [$master_object getWidth]] / 2 }]] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::block ${name}_clock]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output_net
    }
  }
  lappend ::trunk_nets $output_net
  return $output_net
}

# Places a chain of trunk inverters along a rectilinear path, with a buffer at its end unless
# told otherwise, no further apart than the trunk step, in an even count so that the chain
# keeps the clock's polarity. The net at its start drives it directly, or through a head cell
# at the start if one is named, and a head inverter counts towards the even count. On Metal4
# and Metal5 a stage at 800 um costs little more wire delay than at 400 um, so the longer step
# halves the inverters on every path, which took 0.13 ns off the insertion on the global
# route. The inverters are kept from the flow's inverter repair, which would move a copy of
# each next to its load and drop the wire rule. An inverter never lands in a macro halo, so it
# steps back along the path until it is free.
proc add_chain { name points input_net { end_master "" } { head_master "" } } {
  if { $end_master == "" } {
    set end_master $::trunk_master
  }
  if { $head_master != "" } {
    set input_net [add_buffer ${::trunk_prefix}${name}_head $head_master {*}[lindex $points 0] $input_net]
    if { $head_master == $::chain_master } {
      set_dont_touch [get_cells ${::trunk_prefix}${name}_head]
    }
  }
  set positions {}
  set walked 0.0
  set last 0.0
  set samples {}
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] ax ay
    lassign [lindex $points $index] bx by
    set length [expr { abs($bx - $ax) + abs($by - $ay) }]
    for { set step 10.0 } { $step < $length } { set step [expr { $step + 10.0 }] } {
      set fraction [expr { $step / $length }]
      lappend samples [list [expr { $walked + $step }] \
        [expr { $ax + ($bx - $ax) * $fraction }] [expr { $ay + ($by - $ay) * $fraction }]]
    }
    set walked [expr { $walked + $length }]
  }
  set candidate ""
  foreach sample $samples {
    lassign $sample distance x y
    if { $walked - $last <= $::trunk_step } {
      break
    }
    if { $distance - $last > $::trunk_step } {
      if { $candidate == "" } {
        error "chain $name crosses more than one trunk step of blocked area"
      }
      lassign $candidate last cx cy
      lappend positions [list $cx $cy]
      set candidate ""
    }
    if { [blocked $x $y] == "" } {
      set candidate $sample
    }
  }
  lappend positions [lindex $points end]

  # The last place takes the end cell, a buffer unless the chain ends on an inverter, and the
  # inverters come in an even count: an odd one gets one more halfway along its longest step.
  set inverters [expr { $end_master == $::chain_master ? [llength $positions] : [llength $positions] - 1 }]
  if { $head_master == $::chain_master } {
    incr inverters
  }
  if { $inverters % 2 } {
    set longest 0
    set longest_length -1.0
    set stops [concat [list [lindex $points 0]] $positions]
    for { set index 1 } { $index < [llength $stops] } { incr index } {
      set length [distance [lindex $stops [expr { $index - 1 }]] [lindex $stops $index]]
      if { $length > $longest_length } {
        set longest $index
        set longest_length $length
      }
    }
    lassign [lindex $stops [expr { $longest - 1 }]] ax ay
    lassign [lindex $stops $longest] bx by
    set middle [list [expr { ($ax + $bx) / 2 }] [expr { ($ay + $by) / 2 }]]
    set positions [linsert $positions [expr { $longest - 1 }] $middle]
  }

  set net $input_net
  set number 0
  foreach position $positions {
    lassign $position x y
    set master [expr { $number == [llength $positions] - 1 ? $end_master : $::chain_master }]
    set net [add_buffer ${::trunk_prefix}${name}_$number $master $x $y $net]
    if { $master == $::chain_master } {
      set_dont_touch [get_cells ${::trunk_prefix}${name}_$number]
    }
    incr number
  }
  return $net
}

proc region_columns { region } {
  if { [string match strip* $region] } {
    set x0 $::core_x0
    set x1 [expr { $::main_x0 - $::txf_halo_x }]
  } else {
    set x0 $::main_x0
    set x1 $::core_x1
  }
  set count [expr { max(1, int(ceil(($x1 - $x0) / $::tap_span))) }]
  return [list $x0 [expr { ($x1 - $x0) / $count }] $count]
}

# A cluster is one column of a region, no wider than the tap span.
proc cluster_of { x y } {
  set region [region_of $x $y]
  lassign [region_columns $region] x0 width count
  set column [expr { min($count - 1, max(0, int(($x - $x0) / $width))) }]
  return "${region}_$column"
}

proc gate_loads { inst } {
  set loads {}
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

proc partition { items count } {
  if { $count <= 1 } {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items { lindex $item 0 }]]
  set ys [lsort -real [lmap item $items { lindex $item 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -real -index $axis $items]
  set first [expr { $count / 2 }]
  set cut [expr { int(round([llength $sorted] * double($first) / $count)) }]
  return [concat [partition [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
    [partition [lrange $sorted $cut end] [expr { $count - $first }]]]
}

proc span { items } {
  set xs [lsort -real [lmap item $items { lindex $item 0 }]]
  set ys [lsort -real [lmap item $items { lindex $item 1 }]]
  return [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# GATE CLONES
# The placer spreads the registers of one clock gate over several regions, so each gate is
# copied for every cluster that holds any of its registers, and once more for every copy size
# in that cluster, so that a copy drives two buffer levels at most. A copy has the same inputs
# as its gate. A lone register that joined the nearest copy instead (the SPE fill flag, 720 um
# from its leaf in strip 2) had a clock slew of 0.24 ns at typical.
set port [$::block findBTerm $clock_port]
set port_net [$port getNet]
set ::trunk_nets {}

foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [lsearch $::gate_masters [$master getName]] < 0 } {
    continue
  }
  array unset members
  foreach load [gate_loads $inst] {
    lappend members([cluster_of {*}[iterm_xy $load]]) $load
  }

  # Each cluster's share is cut into copies of at most the copy size
  foreach cluster [array names members] {
    set items [lmap load $members($cluster) { concat [iterm_xy $load] [list $load] }]
    set count [expr { int(ceil([llength $items] / double($::clone_size))) }]
    if { $count > 1 } {
      set index 0
      foreach group [partition $items $count] {
        set members(${cluster}_$index) [lmap item $group { lindex $item 2 }]
        incr index
      }
      unset members($cluster)
    }
  }

  # The gate itself keeps its largest share
  set order [lsort -command [list apply {{members a b} {
    expr { [llength [dict get $members $b]] - [llength [dict get $members $a]] }
  }} [array get members]] [array names members]]
  set output_net [[lindex [gate_loads $inst] 0] getNet]
  foreach cluster $order {
    set group $members($cluster)
    if { $cluster == [lindex $order 0] } {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $::block $master "[$inst getName]_$cluster"]
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
          [$gate findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set clone_net [odb::dbNet_create $::block "[$output_net getName]_$cluster"]
      foreach pin [$inst getITerms] {
        if { [$pin isOutputSignal] } {
          [$gate findITerm [[$pin getMTerm] getName]] connect $clone_net
        }
      }
      foreach load $group {
        $load disconnect
        $load connect $clone_net
      }
      incr ::gate_clones
    }
    lassign [free_point {*}[centroid [lmap load $group { iterm_xy $load }]]] x y
    $gate setLocation [to_dbu $x] [to_dbu $y]
    $gate setPlacementStatus PLACED
  }
}
puts "clock trunk: $::gate_clones gate copies"

# SINKS BY CLUSTER
# Every load of the clock port is now a register, a macro clock pin or a clock gate.
array set registers {}
array set gates {}
array set macros {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set cluster [cluster_of {*}[iterm_xy $iterm]]
  if { [[$inst getMaster] isBlock] } {
    lappend macros($cluster) $iterm
  } elseif { [lsearch $::gate_masters [[$inst getMaster] getName]] >= 0 } {
    lappend gates($cluster) $iterm
  } else {
    lappend registers($cluster) $iterm
  }
}
set clusters [lsort -unique \
  [concat [array names registers] [array names gates] [array names macros]]]

# ROOT
# The port sits at the southwest corner. The input chain runs east along strip 0 to the gap
# between the macro columns, north through it and east again to the root in strip 1 below the
# die centre, which feeds the middle band of the main region. The strips and the lowest band
# branch off where the chain enters or leaves the gap, since from the root their branches
# would run back west or south. The north-east band holds the deepest taps (B2 gate, gate
# buffer and leaf) at the far end of the die, so its branch leaves the chain at the gap entry
# and runs north through both gaps and then east, on inverters alone, without the crossing and
# root buffers on its way.
set port_box [$port getBBox]
set port_x [to_um [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]]
set entry_y [expr { $::core_y0 + 5.0 }]
set ::gap_south [expr { [lindex $::strip_y1 0] - $::txf_halo_y - $::macro_clearance }]
set ::gap_north [expr { [lindex $::strip_y0 1] + $::txf_halo_y + $::macro_clearance }]
set ::root_x $die_cx
set ::root_y [expr { ([lindex $::strip_y0 1] + [lindex $::strip_y1 1]) / 2 }]

# The chain starts on an inverter at the pin, so that the port's driver takes no trunk wire.
set south_net [add_chain input [list [list $port_x $entry_y] [list $::gap_x $entry_y] \
  [list $::gap_x $::gap_south]] $port_net $::chain_master $::chain_master]
# The crossing starts on a buffer of its own, so that the net through the gap has no other
# load. With the strip 0 and band 0 branches on it, the global router took it east and over
# the macro row instead (0.35 ns).
set gap_net [add_chain crossing [list [list $::gap_x $::gap_south] [list $::gap_x $::gap_north]] \
  $south_net $::trunk_master $::trunk_master]
set root_net [add_chain root [list \
  [list $::gap_x $::gap_north] [list $::gap_x $::root_y] [list $::root_x $::root_y]] $gap_net]

# Where each region's branch leaves the trunk, and the net there
foreach region {strip0 main0 main2} {
  set ::entry($region) [list $::gap_x $::gap_south]
  set feed($region) $south_net
  set head($region) ""
}
foreach region {strip1 strip2} {
  set ::entry($region) [list $::gap_x $::gap_north]
  set feed($region) $gap_net
  set head($region) ""
}
set ::entry(main1) [list $::root_x $::root_y]
set feed(main1) $root_net
set head(main1) ""

# Like the crossing, the north-east branch starts on a buffer of its own at the gap entry.
set head(main2) $::trunk_master

# FIRST BRANCHES
# One chain a region from where it leaves the trunk to the region's hub.
proc branch_path { region hub_x hub_y } {
  lassign $::entry($region) x y
  if { $region == "strip2" } {
    set gap_a [expr { [lindex $::strip_y1 1] - $::txf_halo_y - $::macro_clearance }]
    set gap_b [expr { [lindex $::strip_y0 2] + $::txf_halo_y + $::macro_clearance }]
    return [list [list $x $y] [list $x $gap_a] [list $x $gap_b] [list $x $hub_y] [list $hub_x $hub_y]]
  }
  if { [string match strip* $region] || $region == "main2" } {
    return [list [list $x $y] [list $x $hub_y] [list $hub_x $hub_y]]
  }
  return [list [list $x $y] [list $hub_x $y] [list $hub_x $hub_y]]
}

proc move_loads { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc points_of { iterms } {
  return [lmap iterm $iterms { iterm_xy $iterm }]
}

set tap_nets {}
foreach region [lsort -unique [lmap cluster $clusters { lindex [split $cluster _] 0 }]] {
  set region_clusters [lsearch -all -inline -glob $clusters "${region}_*"]
  array unset cluster_point
  foreach cluster $region_clusters {
    set points {}
    foreach group {registers gates macros} {
      if { [info exists ${group}($cluster)] } {
        lappend points {*}[points_of [set ${group}($cluster)]]
      }
    }
    set cluster_point($cluster) [free_point {*}[centroid $points]]
  }

  # The region hub is the point of the cluster hubs' box nearest to where the branch enters
  # the region, so that no cluster is reached over a detour.
  set xs [lsort -real [lmap cluster $region_clusters { lindex $cluster_point($cluster) 0 }]]
  set ys [lsort -real [lmap cluster $region_clusters { lindex $cluster_point($cluster) 1 }]]
  lassign $::entry($region) entry_x entry_y
  set hub_x [expr { min(max($entry_x, [lindex $xs 0]), [lindex $xs end]) }]
  set hub_y [expr { min(max($entry_y, [lindex $ys 0]), [lindex $ys end]) }]
  lassign [free_point $hub_x $hub_y] hub_x hub_y
  set hub_net [add_chain $region [branch_path $region $hub_x $hub_y] $feed($region) "" $head($region)]

  # A cluster whose hub would stand near the region hub hangs its taps there, if the fanout
  # allows.
  foreach cluster $region_clusters {
    set tap_count 0
    if { [info exists registers($cluster)] } {
      incr tap_count
    }
    if { [info exists gates($cluster)] } {
      incr tap_count [expr { int(ceil([llength $gates($cluster)] / double($::tap_fanout))) }]
    }
    if { [info exists macros($cluster)] } {
      incr tap_count [llength $macros($cluster)]
    }
    if { [distance $cluster_point($cluster) [list $hub_x $hub_y]] < $::hub_merge &&
         $tap_count + [llength $region_clusters] - 1 <= $::tap_fanout } {
      set cluster_net $hub_net
    } else {
      set cluster_net [add_buffer ${::trunk_prefix}${cluster}_hub $::trunk_master \
        {*}$cluster_point($cluster) $hub_net]
    }
    set taps 0

    # Register tap
    if { [info exists registers($cluster)] } {
      set net [add_buffer ${::trunk_prefix}${cluster}_registers $::trunk_master \
        {*}[centroid [points_of $registers($cluster)]] $cluster_net]
      move_loads $registers($cluster) $net
      lappend tap_nets [$net getName]
      lappend ::balance_taps [list ${::trunk_prefix}${cluster}_registers registers]
      incr taps
    }

    # Gate taps, eight gates each and left to drive them directly, so the gated trees start
    # one level early
    if { [info exists gates($cluster)] } {
      set sorted [lsort -real -index 0 \
        [lmap iterm $gates($cluster) { list [lindex [iterm_xy $iterm] 0] $iterm }]]
      for { set start 0 } { $start < [llength $sorted] } { incr start $::tap_fanout } {
        set entries [lrange $sorted $start [expr { $start + $::tap_fanout - 1 }]]
        set group [lmap entry $entries { lindex $entry 1 }]
        set net [add_buffer ${::trunk_prefix}${cluster}_gates_$taps $::trunk_master \
          {*}[centroid [points_of $group]] $cluster_net]
        move_loads $group $net
        lappend ::balance_taps [list ${::trunk_prefix}${cluster}_gates_$taps gates]
        incr taps
      }
    }

    # Macro clock pins each on a buffer of their own just outside the halo, padded later to the
    # early side of the window
    if { [info exists macros($cluster)] } {
      foreach iterm $macros($cluster) {
        lassign [iterm_xy $iterm] x y
        set net [add_buffer ${::trunk_prefix}${cluster}_macro_$taps $::macro_buffer_master $x \
          [expr { $y - $::txf_halo_y - $::macro_clearance }] $cluster_net]
        move_loads [list $iterm] $net
        lappend ::balance_taps [list ${::trunk_prefix}${cluster}_macro_$taps macro]
        incr taps
      }
    }

    if { $taps > $::tap_fanout } {
      error "cluster $cluster has $taps taps, over the fanout of $::tap_fanout"
    }
    puts [format "clock trunk: %s with %d taps" $cluster $taps]
  }
}

if { [llength [$port_net getITerms]] != 1 } {
  set left [expr { [llength [$port_net getITerms]] - 1 }]
  error "clock port still drives $left loads beside the trunk"
}

# TRUNK WIRES
# Double width and spacing on the two upper layers, for every trunk net above the register
# taps.
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
foreach net $::trunk_nets {
  if { [lsearch $tap_nets [$net getName]] < 0 } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
puts "clock trunk: [llength $::trunk_nets] buffers, [llength $tap_nets] tap nets"

# LEAVES
# The tree builder's H-tree halves its sinks at every branch point, which gave four to six
# buffers under a tap of 50 to 450 registers (about 0.6 ns at slow), and with longer buffer
# distances it hung 32 buffers on one net, over the kit's fanout limit. Leaves are therefore
# built here: the loads of a net are cut into groups of at most eight along the longer side of
# their box, each group gets a buffer at its centre, and so on up until the net drives eight or
# fewer. A widely spread leaf group gets the strong buffer.
proc build_leaves { net name { min_levels 0 } } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set level 0
  while { [llength $loads] > $::tap_fanout || $level < $min_levels } {
    set items [lmap iterm $loads { concat [iterm_xy $iterm] [list $iterm] }]
    set count [expr { int(ceil([llength $items] / double($::tap_fanout))) }]
    set next {}
    set index 0
    foreach group [partition $items $count] {
      lassign [centroid $group] x y
      set master $::trunk_master
      if { $level == 0 && [span $group] < $::leaf_span } {
        set master $::leaf_master
      }
      set buffer_name ${::leaf_prefix}${name}_${level}_$index
      set output [add_buffer $buffer_name $master $x $y $net]
      move_loads [lmap item $group { lindex $item 2 }] $output
      lappend next [[$::block findInst $buffer_name] findITerm A]
      incr index
    }
    set loads $next
    incr level
  }
  return $level
}

set leaf_count 0
foreach name $tap_nets {
  build_leaves [$::block findNet $name] [string map [list $::trunk_prefix "" _clock ""] $name]
}

# A gate drives one strong buffer beside it, since the gate cell is too weak for a net that
# spans its cluster. Every gate copy gets at least the one leaf level that a full copy of 64
# registers needs, so that a copy with a few registers is not a level early. In release 1.x
# the SPE fill flag, alone on its copy, came 0.14 ns before every other sink and set the skew.
foreach net [$::block getNets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [lsearch $::gate_masters [[$inst getMaster] getName]] >= 0 } {
      set name gate[incr leaf_count]
      build_leaves $net $name $::gate_leaf_levels
      lassign [$inst getLocation] x y
      set loads {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          lappend loads $load
        }
      }
      set output [add_buffer ${::leaf_prefix}${name}_drive $::trunk_master \
        [to_um $x] [to_um $y] $net]
      move_loads $loads $output
    }
  }
}

# FENCES
# A leaf, gate or tap whose loads lie mostly in one fence joins that fence's group, since the
# legalizer would push a free cell out of an exclusive fence, up to 200 um from its loads.
# Cells are taken from the leaves upwards until no more join. Hubs and the trunk stay free.
proc majority_group { inst } {
  array set count {}
  set loads 0
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] } {
        incr loads
        set group [[$load getInst] getGroup]
        if { $group != "NULL" } {
          incr count([$group getName])
        }
      }
    }
  }
  foreach name [array names count] {
    if { 2 * $count($name) > $loads } {
      return [[ord::get_db_block] findGroup $name]
    }
  }
  return "NULL"
}

# A macro buffer has no fenced load, so it joins the fence that covers its place, if any.
proc covering_group { inst } {
  lassign [$inst getLocation] x y
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return "NULL"
}

set joined 0
foreach tap $::balance_taps {
  lassign $tap name kind
  set inst [$::block findInst $name]
  if { $kind == "macro" && [$inst getGroup] == "NULL" } {
    set group [covering_group $inst]
    if { $group != "NULL" && $group != "" } {
      $group addInst $inst
      incr joined
    }
  }
}
for { set round 0 } { $round < 8 } { incr round } {
  set added 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [$inst getGroup] != "NULL" } {
      continue
    }
    if { ![string match ${::leaf_prefix}* $name] && ![string match ${::trunk_prefix}*_registers $name] &&
         ![string match ${::trunk_prefix}*_gates_* $name] && [lsearch $::gate_masters $master] < 0 } {
      continue
    }
    set group [majority_group $inst]
    if { $group != "NULL" } {
      $group addInst $inst
      incr added
    }
  }
  incr joined $added
  if { !$added } {
    break
  }
}
puts "clock trunk: $joined clock cells join a fence"

# BALANCE
# The tree is legalized first, since legalization moves the stacked buffers by tens of microns.
# Taps reached over a shorter trunk are then delayed by buffers in front of them, until each
# tap's mean sink arrival at slow is within one padding step of the latest. Macro clock pins aim
# at the macro lead before that, at the early side of the window, since the template read
# and the macro input hold both gain from an early macro clock.
foreach clock [all_clocks] {
  if { [lsearch [get_name [get_property $clock sources]] $clock_port] >= 0 } {
    set tree_clock $clock
  }
}
array set ::register_clock {}
foreach pin [all_registers -clock $tree_clock -clock_pins] {
  set ::register_clock([sta::sta_to_db_pin $pin]) $pin
}

proc sinks_below { inst } {
  set found {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      if { [info exists ::register_clock($load)] } {
        lappend found $::register_clock($load)
      } else {
        lappend found {*}[sinks_below [$load getInst]]
      }
    }
  }
  return $found
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Takes out the padding buffer right in front of a tap, if it has one.
proc remove_padding { inst } {
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![string match ${::trunk_prefix}pad_* [$driver getName]] } {
    return 0
  }
  set feed [[$driver findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $input connect $feed
  return 1
}

# Puts one padding buffer between a tap and the net that feeds it.
proc add_padding { inst } {
  set input [$inst findITerm A]
  set feed [$input getNet]
  lassign [$inst getLocation] x y
  set name ${::trunk_prefix}pad_[incr ::padding_count]
  set output [add_buffer $name $::padding_master [to_um $x] [to_um $y] $feed]
  $input disconnect
  $input connect $output
  if { [$inst getGroup] != "NULL" } {
    [$inst getGroup] addInst [$::block findInst $name]
  }
}

if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement

# The legal tree is held in place, so that the hold buffers which the repair drops beside the
# macro inputs later do not push the clock cells away from what they were balanced for. The
# padding buffers added below stay movable.
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if { [string match ${::trunk_prefix}* $name] || [string match ${::leaf_prefix}* $name] ||
       [lsearch $::gate_masters [[$inst getMaster] getName]] >= 0 } {
    $inst setPlacementStatus FIRM
  }
}

# A flow that routes its clock nets on the upper layers names the lowest in CTS_CLOCK_LAYER,
# and the tree is balanced at the RC of that layer and the next one above it, each direction at
# its own layer, instead of the platform's clock RC. Balanced at Metal4 alone, the horizontal
# wires of the long branches were taken at twice the capacitance of Metal5, which carries
# them, and the padded taps near the pin came out 0.15 ns late on the global route.
if { [info exists ::env(CTS_CLOCK_LAYER)] } {
  array unset clock_layer
  set layer [[ord::get_db_tech] findLayer $::env(CTS_CLOCK_LAYER)]
  while { $layer != "NULL" && [array size clock_layer] < 2 } {
    if { [$layer getType] == "ROUTING" && ![info exists clock_layer([$layer getDirection])] } {
      set clock_layer([$layer getDirection]) [$layer getName]
    }
    set layer [$layer getUpperLayer]
  }
  set_wire_rc -clock -layers [lmap direction [array names clock_layer] { set clock_layer($direction) }]
}
set_propagated_clock [all_clocks]
array set tap_sinks {}
foreach tap $::balance_taps {
  lassign $tap name kind
  set tap_sinks($name) [sinks_below [$::block findInst $name]]
}

# The target is taken once, from the unpadded tree. Each pass legalizes the padding of the
# last one, since the legalizer spreads a stack of padding buffers over 100 um, and rounds the
# shortfall to whole buffers at the delay that the previous pass measured for one. A tap that
# the spread has made late loses a buffer.
set ::padding_count 0
set step_estimate $::padding_step
array set padded {}
for { set pass 0 } { $pass < 4 } { incr pass } {
  if { $pass > 0 } {
    detailed_placement
  }
  estimate_parasitics -placement
  array unset arrival
  foreach tap $::balance_taps {
    lassign $tap name kind
    set arrival($name) [mean_arrival $tap_sinks($name)]
    if { $pass == 0 && $kind != "macro" && (![info exists latest] || $arrival($name) > $latest) } {
      set latest $arrival($name)
      set latest_tap $name
    }
  }
  if { $pass > 0 } {
    set gained 0.0
    set count 0
    foreach name [array names padded] {
      set gained [expr { $gained + $arrival($name) - $before($name) }]
      incr count $padded($name)
    }
    if { $count } {
      set step_estimate [expr { $gained / $count }]
    }
  }
  array unset padded
  array unset before
  set added 0
  foreach tap $::balance_taps {
    lassign $tap name kind
    set target [expr { $kind == "macro" ? $latest - $::macro_lead : $latest }]
    set steps [expr { int(round(($target - $arrival($name)) / $step_estimate)) }]
    if { $steps < 0 && [remove_padding [$::block findInst $name]] } {
      incr added
      continue
    }
    if { $steps < 1 } {
      continue
    }
    set before($name) $arrival($name)
    set padded($name) $steps
    for { set step 0 } { $step < $steps } { incr step } {
      add_padding [$::block findInst $name]
      incr added
    }
  }
  puts [format "clock trunk: pass %d, target %.3f ns from %s, step %.3f ns, %d padding changes" \
    $pass $latest $latest_tap $step_estimate $added]
  if { !$added } {
    break
  }
}
unset_propagated_clock [all_clocks]
if { [info exists ::env(CTS_CLOCK_LAYER)] } {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# TREE BUILDER
# Only the other clock is left to the tree builder. CTS_ARGS replaces the flow's arguments, so
# the cluster size and buffer distance are repeated, or the kit's fanout limit is broken.
set other_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set other [$::block findBTerm [get_name $source]]
    if { $other != "NULL" && [$other getName] != $clock_port } {
      lappend other_nets [[$other getNet] getName]
    }
  }
}
set leaf_args [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size $::tap_fanout]
foreach {variable flag} {
  CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_BUF_DISTANCE -distance_between_buffers
} {
  if { [info exists ::env($variable)] && $::env($variable) != "" } {
    lappend leaf_args $flag $::env($variable)
  }
}
set ::env(CTS_ARGS) [concat $leaf_args [list -clk_nets [join $other_nets " "]]]
