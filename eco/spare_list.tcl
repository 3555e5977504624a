# SPARE LIST
# Written from the release 1.1 database: each spare and tie cell with its place, and for each spare
# flop the nearest tx_clk leaf that can take one more sink. The summary counts the spares near the
# registers that the next change is planned to touch. The run fails where a spare flop has neither
# such a leaf within reach nor a spare leaf buffer in its cluster, or a tie net breaks the fanout
# limit.
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set reach 100.0 ;# um, Manhattan, from a spare to what it would join
set fanout_limit 8

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 / $::dbu }]]
}

# TRANSMIT CLOCK LEAVES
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
  if { $sinks > 0 && $driver ne "" && [clock_root $net] eq "tx_clk" } {
    lappend leaves [concat [list [$net getName] $sinks] [center $driver]]
  }
}

# REGISTER GROUPS
set groups {
  "inserter select registers" {u_inserter.take_spe* u_inserter.constant* u_inserter.first_constant*}
  "SPE fill flag" {u_spe_in.spe_fill*}
  "register block" {u_regs.*}
  "command decoder" {u_cmd.*}
}
array set group_places {}
foreach inst [$block getInsts] {
  if { [$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]] } {
    continue
  }
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend group_places($group) [center $inst]
        break
      }
    }
  }
}

# SPARES
proc role { inst } {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [string match *_tie* $name] } { return tie }
  if { $master eq "sg13g2_antennanp" } { return diode }
  if { [string match *_clock $name] } { return "leaf buffer" }
  if { [$inst findITerm SCE] ne "NULL" } { return flop }
  return gate
}

set out [open $::env(SPARE_LIST) w]
puts $out "name,cell,x_um,y_um,orientation,role,leaf,leaf_sinks,leaf_distance_um"
set spares [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } \
  [lmap inst [$block getInsts] { if { [string match spare_* [$inst getName]] } { set inst } else continue }]]
set failures 0
array set count {}
array set near {}
array set cluster_has_buffer {}
foreach inst $spares {
  if { [role $inst] eq "leaf buffer" } {
    set cluster_has_buffer([lindex [split [$inst getName] _] 1]) 1
  }
}
foreach inst $spares {
  set name [$inst getName]
  set kind [role $inst]
  lassign [$inst getLocation] x y
  lassign [center $inst] cx cy
  incr count($kind)
  dict incr masters [[$inst getMaster] getName]
  set leaf_fields ",,"
  if { $kind eq "flop" } {
    set best ""
    set best_distance 1e9
    foreach leaf $leaves {
      lassign $leaf leaf_name sinks lx ly
      set distance [expr { abs($lx - $cx) + abs($ly - $cy) }]
      if { $sinks < $fanout_limit && $distance < $best_distance } {
        set best [list $leaf_name $sinks]
        set best_distance $distance
      }
    }
    set leaf_fields "[lindex $best 0],[lindex $best 1],[format %.1f $best_distance]"
    set cluster [lindex [split $name _] 1]
    if { $best_distance > $reach && ![info exists cluster_has_buffer($cluster)] } {
      puts "spare_list: FAIL $name has no open tx_clk leaf within $reach um and no spare leaf buffer"
      incr failures
    }
  }
  if { $kind eq "tie" } {
    set loads [expr { [llength [[[$inst findITerm L_LO] getNet] getITerms]] - 1 }]
    if { $loads > $fanout_limit } {
      puts "spare_list: FAIL $name drives $loads pins"
      incr failures
    }
  }
  foreach {group patterns} $groups {
    foreach place $group_places($group) {
      lassign $place gx gy
      if { abs($gx - $cx) + abs($gy - $cy) <= $reach } {
        incr near($group,$kind)
        break
      }
    }
  }
  puts $out [format "%s,%s,%.2f,%.2f,%s,%s,%s" $name [[$inst getMaster] getName] [expr { $x / $dbu }] \
    [expr { $y / $dbu }] [$inst getOrient] $kind $leaf_fields]
}
close $out

# SUMMARY
set placed 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"
       && ![[$inst getMaster] isBlock] } {
    incr placed
  }
}
set summary [open $::env(SPARE_SUMMARY) w]
set spare_total [expr { [llength $spares] - $count(tie) }]
puts $summary "spare cells $spare_total ([format %.2f [expr { 100.0 * $spare_total / $placed }]]% of $placed cells of release 1.0), tie cells $count(tie)"
foreach kind {gate flop diode "leaf buffer" tie} {
  puts $summary [format "  %-12s %d" $kind [expr { [info exists count($kind)] ? $count($kind) : 0 }]]
}
foreach master [lsort [dict keys $masters]] {
  puts $summary [format "  %-20s %d" $master [dict get $masters $master]]
}
puts $summary "within $reach um (Manhattan) of a register of each group: gates, flops, diodes"
foreach {group patterns} $groups {
  set figures {}
  foreach kind {gate flop diode} {
    lappend figures [expr { [info exists near($group,$kind)] ? $near($group,$kind) : 0 }]
  }
  puts $summary [format "  %-28s %3d %3d %3d  (%d registers)" $group {*}$figures [llength $group_places($group)]]
}
puts $summary "spare flops without an open leaf within $reach um or a spare leaf buffer: $failures"
close $summary
puts [read [open $::env(SPARE_SUMMARY)]]
if { $failures > 0 } {
  error "spare_list: $failures failures"
}
