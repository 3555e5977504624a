# Stitches the scan flops into one chain per scan_in[i] and scan_out[i] port, by location, once
# global placement has placed the flops.
#   SCAN_SYNC_PATTERN   regular expression for synchronizer flops by name (default: any flop
#                       inside an instance whose name holds "sync")

set block [ord::get_db_block]
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set lockup_master sg13g2_dllrq_1
set tie_master sg13g2_tiehi
set buffer_master sg13g2_buf_2
set band_height 30.0 ;# snake band inside a chain, microns
if { [info exists ::env(SCAN_SYNC_PATTERN)] } {
  set sync_pattern $::env(SCAN_SYNC_PATTERN)
} else {
  set sync_pattern {(^|[./])u_\w*sync\w*[./]}
}

# NETLIST HELPERS
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return ""
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return ""
}

# Clock source of a clock pin, through buffers, inverters and clock gates
proc clock_source { iterm } {
  global clock_cache
  set first_net [$iterm getNet]
  if { [info exists clock_cache($first_net)] } {
    return $clock_cache($first_net)
  }
  set clock_cache($first_net) [trace_clock $iterm]
  return $clock_cache($first_net)
}

proc trace_clock { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return "unconnected"
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      return "net [$net getName]"
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    if { $clock_in != "NULL" && [$inst findITerm GCLK] != "NULL" } {
      set iterm $clock_in
      continue
    }
    set iterm [single_input $inst]
    if { $iterm == "" } {
      return "net [$net getName]"
    }
  }
  return "loop"
}

# Driver of a data pin, through buffers and inverters
proc data_source { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver [net_driver $net]
    if { $driver == "" || [string match "*dbBTerm*" $driver] } {
      return $driver
    }
    set next [single_input [$driver getInst]]
    if { $next == "" } {
      return $driver
    }
    set iterm $next
  }
  return ""
}

proc center { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set block [ord::get_db_block]
    set index 0
    while { [$block findNet "scan_net_$index"] != "NULL" } {
      incr index
    }
    set net [odb::dbNet_create $block "scan_net_$index"]
    $iterm connect $net
  }
  return $net
}

proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_cell { master_name prefix location } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  while { [$block findInst "${prefix}_$index"] != "NULL" } {
    incr index
  }
  set inst [odb::dbInst_create $block $master "${prefix}_$index"]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr { int([lindex $location 0] * $dbu) }] [expr { int([lindex $location 1] * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN FLOPS AND DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" || [$inst findITerm SCE] == "NULL" } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan flop [$inst getName] is not placed. With every pin placed at the floorplan the\
      flow skips the placement without pins, so this script belongs after global placement."
  }
  set source [clock_source [$inst findITerm CLK]]
  if { ![regexp {^\w+$} $source] } {
    error "scan flop [$inst getName] has no clock port behind it ($source)"
  }
  set domain([$inst getName]) $source
  lappend flops [list [$inst getName] $inst]
}

# Flops in name order and domains in clock name order, so that every sort by location below
# breaks its ties the same way in every run and each chain keeps its domain
set flops [lmap item [lsort -index 0 $flops] { lindex $item 1 }]
set domains [lsort -unique [lmap inst $flops { set domain([$inst getName]) }]]

set scan_ins {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend scan_ins $index
  }
}
set chain_count [llength $scan_ins]
set flop_count [llength $flops]
if { $chain_count == 0 || $flop_count < $chain_count } {
  error "$flop_count scan flops for $chain_count scan_in ports"
}

# SYNCHRONIZER STAGES
# A chain must not end on a synchronizer's first stage, so every synchronizer flop is kept from
# the chain ends: by name, and by a data input from another domain, a tie or a reset port.
foreach inst $flops {
  set name [$inst getName]
  set synchronizer($name) [regexp -- $sync_pattern $name]
  set source [data_source [$inst findITerm D]]
  if { $source == "" } {
    continue
  }
  if { [string match "*dbBTerm*" $source] } {
    if { [string match "*rst*" [$source getName]] } {
      set synchronizer($name) 1
    }
    continue
  }
  set driver [$source getInst]
  if { [string match "sg13g2_tie*" [[$driver getMaster] getName]] } {
    set synchronizer($name) 1
  } elseif { [info exists domain([$driver getName])] && $domain([$driver getName]) != $domain($name) } {
    set synchronizer($name) 1
  }
}

# CHAIN LENGTHS
# Domains follow one another along the chain numbering, so a chain that spans the change of
# domain is the only one that holds two, and one lockup latch joins them.
set base [expr { $flop_count / $chain_count }]
set extra [expr { $flop_count % $chain_count }]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length($chain) [expr { $base + ($chain < $extra ? 1 : 0) }]
}

proc snake { members north } {
  upvar band_height band_height
  set keyed {}
  foreach inst $members {
    lassign [center $inst] x y
    set band [expr { int(floor($y / $band_height)) }]
    set along [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $along $inst]
  }
  set order [expr { $north ? "-increasing" : "-decreasing" }]
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $order $sorted]
  return [lmap item $sorted { lindex $item 2 }]
}

# West half runs north, east half back south, so both ends lie near the south edge ports
proc order_piece { members } {
  upvar band_height band_height
  set by_x [lsort -real -index 0 [lmap inst $members { list [lindex [center $inst] 0] $inst }]]
  set half [expr { [llength $by_x] / 2 }]
  set west [lmap item [lrange $by_x 0 [expr { $half - 1 }]] { lindex $item 1 }]
  set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
  return [concat [snake $west 1] [snake $east 0]]
}

# PIECES BY LOCATION
# Each domain is cut into slabs from west to east, one per chain piece, sized to the chain lengths.
set chain 0
set room $length(0)
foreach clock $domains {
  set members [lsort -real -index 0 [lmap inst $flops {
    if { $domain([$inst getName]) != $clock } { continue }
    list [lindex [center $inst] 0] $inst
  }]]
  set members [lmap item $members { lindex $item 1 }]
  while { [llength $members] > 0 } {
    set take [expr { min($room, [llength $members]) }]
    lappend pieces($chain) [list $clock [order_piece [lrange $members 0 [expr { $take - 1 }]]]]
    set members [lrange $members $take end]
    set room [expr { $room - $take }]
    if { $room == 0 && $chain < $chain_count - 1 } {
      incr chain
      set room $length($chain)
    }
  }
}

# Chains take their ports in the west to east order of the ports, in chain number order, so the
# first chains always hold the first domain by name
set chain_order {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend chain_order $chain
}
set ports_by_x [lmap item [lsort -real -index 0 [lmap index $scan_ins {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  list [$box xMin] $index
}]] { lindex $item 1 }]

# STITCH
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  attach $inst SCE $scan_en
}

set report_lines {}
foreach chain $chain_order port $ports_by_x {
  set scan_in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set scan_out_bterm [$block findBTerm "scan_out\[$port\]"]
  if { $scan_out_bterm == "NULL" } {
    error "no scan_out\[$port\] port"
  }

  # No piece may end on a synchronizer stage. The last piece ends the chain, and any other piece
  # ends on a lockup latch, which the crossing rules count as a load of another kind as well.
  for { set piece 0 } { $piece < [llength $pieces($chain)] } { incr piece } {
    set members [lindex $pieces($chain) $piece 1]
    if { !$synchronizer([[lindex $members end] getName]) } {
      continue
    }
    set index [expr { [llength $members] - 1 }]
    while { $index >= 0 && $synchronizer([[lindex $members $index] getName]) } {
      incr index -1
    }
    if { $index < 0 } {
      error "piece $piece of the chain of port $port holds synchronizer flops only"
    }
    set moved [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $moved]]
    lset pieces($chain) $piece 1 $members
  }

  # The port reaches its first flop through a buffer of its own, as every other input does.
  set first_flop [lindex [lindex $pieces($chain) 0 1] 0]
  set input_buffer [new_cell $buffer_master scan_in_buffer [center $first_flop]]
  attach $input_buffer A $scan_in_net

  set previous ""
  set source_net [output_net $input_buffer X]
  set summary {}
  set lines {}
  foreach piece $pieces($chain) {
    lassign $piece clock members
    if { $previous != "" } {
      set lockup [new_cell $lockup_master scan_lockup [center $previous]]
      set tie [new_cell $tie_master scan_lockup_tie [center $previous]]
      attach $lockup D $source_net
      attach $lockup GATE_N [[$previous findITerm CLK] getNet]
      attach $lockup RESET_B [output_net $tie L_HI]
      set source_net [output_net $lockup Q]
      lappend summary "lockup [$lockup getName]"
      lappend lines "  lockup [$lockup getName]"
    }
    foreach inst $members {
      attach $inst SCD $source_net
      set source_net [output_net $inst Q]
      lassign [center $inst] x y
      lappend lines [format "  %-8s %9.2f %9.2f  %s" $clock $x $y [$inst getName]]
      set previous $inst
    }
    lappend summary "$clock [llength $members]"
  }

  # The port was tied low in the RTL. It gets a net of its own, driven by a buffer from the last
  # flop, and the tie cell goes once it drives nothing.
  set tied_net [$scan_out_bterm getNet]
  $scan_out_bterm disconnect
  set out_net [odb::dbNet_create $block "scan_out_$port"]
  $scan_out_bterm connect $out_net
  if { [llength [$tied_net getBTerms]] == 0 } {
    foreach iterm [$tied_net getITerms] {
      set tie [$iterm getInst]
      if { [$iterm isOutputSignal] && [llength [$tied_net getITerms]] == 1
           && [string match "sg13g2_tie*" [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$tied_net getITerms]] == 0 } {
      odb::dbNet_destroy $tied_net
    }
  }
  set buffer [new_cell $buffer_master scan_out_buffer [center $previous]]
  attach $buffer A $source_net
  attach $buffer X $out_net

  lappend report_lines "chain $port: scan_in\[$port\] to scan_out\[$port\], $length($chain) flops, [join $summary {, }]"
  lappend report_lines {*}$lines
}

global_connect

# REPORT
set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
set handle [open $report_file w]
foreach line $report_lines {
  puts $handle $line
}
close $handle
foreach line $report_lines {
  if { [string match "chain *" $line] } {
    puts $line
  }
}
puts "scan_stitch: $flop_count flops in $chain_count chains, domains $domains, chain list in $report_file"

# TIES
source [file join [file dirname [info script]] ties.tcl]

# INPUT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]
