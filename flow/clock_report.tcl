# SETTINGS
# Taken from the environment, so that make can run one session a corner. CLOCK_SPEF names
# that corner's parasitics, and CLOCK_GLOBAL_ROUTE routes a placed database globally first;
# without either a routed database is extracted and a placed one is estimated.
# CLOCK_LIMIT_SCALE scales both limits.
set root [file normalize [file join [file dirname [info script]] ..]]

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set odb_file [env_or CLOCK_ODB ""]
set sdc_file [env_or CLOCK_SDC [file join $root constraints func.sdc]]
set corner [env_or CLOCK_CORNER slow]
set spef_file [env_or CLOCK_SPEF ""]
set global_route [env_or CLOCK_GLOBAL_ROUTE 0]
set clock_name [env_or CLOCK_NAME tx_clk]
set limit_scale [env_or CLOCK_LIMIT_SCALE 1.0]
set platform_dir [env_or PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_dir [file join [env_or PDK_ROOT /opt/pdks] ihp-sg13g2 libs.ref sg13g2_sram lib]

# LIMITS
# Insertion and skew are held at both corners. A placement estimate reads the tree's wires too
# long, so on it they are printed and not judged.
set insertion_limit [expr { 2.7 * $limit_scale }]
set skew_limit [expr { 0.6 * $limit_scale }]
set fanout_limit 8
set read_margin 0.6 ;# ns of setup slack on every SRAM read

proc fail { message } {
  puts "clock report: FAIL: $message"
  exit 1
}

if { $odb_file == "" || ![file exists $odb_file] } {
  fail "no database (CLOCK_ODB = '$odb_file')"
}
if { ![file exists $sdc_file] } {
  fail "no constraints ($sdc_file)"
}
switch $corner {
  slow {
    set cell_suffix slow_1p08V_125C
    set sram_suffix slow_1p08V_125C
  }
  fast {
    set cell_suffix fast_1p32V_m40C
    set sram_suffix fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}

# DATABASE AND LIBRARIES
read_db $odb_file
set block [ord::get_db_block]

read_liberty [file join $platform_dir lib sg13g2_stdcell_${cell_suffix}.lib]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch $macro_masters [$master getName]] < 0 } {
    lappend macro_masters [$master getName]
  }
}
foreach master $macro_masters {
  set lib_file [file join $sram_dir ${master}_${sram_suffix}.lib]
  if { ![file exists $lib_file] } {
    fail "no $corner view for macro $master ($lib_file)"
  }
  read_liberty $lib_file
}

set ::clock_tree_built 1
read_sdc $sdc_file
set clock [get_clocks -quiet $clock_name]
if { ![llength $clock] } {
  fail "clock $clock_name is not defined in $sdc_file"
}

# PARASITICS
# Routed wires are extracted with the platform's rules when no SPEF is given. Before routing
# the placement estimate is used, which takes every clock wire at the platform's clock RC.
proc has_routed_wires { block } {
  foreach net [$block getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      return 1
    }
  }
  return 0
}

if { $spef_file != "" } {
  read_spef $spef_file
  set parasitics "spef"
} elseif { $global_route } {
  source [file join $platform_dir setRC.tcl]
  source [env_or CLOCK_FASTROUTE_TCL [file join $root flow fastroute.tcl]]
  global_route -allow_congestion -congestion_iterations 5
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} elseif { [has_routed_wires $block] } {
  source [file join $platform_dir setRC.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set parasitics "extracted"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CLOCK NETWORK
# Walk from the clock port through buffers, inverters and clock gates. A pin that the timer
# takes as a register clock ends the walk as a sink. The last instance named with the trunk
# prefix on the way down labels the sink's branch.
set port [$block findBTerm [get_name [get_property $clock sources]]]
if { $port == "NULL" } {
  fail "clock $clock_name has no source port"
}
set port_net [$port getNet]
set trunk_prefix [env_or CLOCK_TRUNK_PREFIX clock_trunk_]

set register_pins [all_registers -clock $clock_name -clock_pins]
array set register_pin {}
foreach pin $register_pins {
  set register_pin([sta::sta_to_db_pin $pin]) $pin
}

proc passes_clock { master } {
  global pass_kind
  if { ![info exists pass_kind($master)] } {
    set cell [get_lib_cells -quiet */$master]
    set pass_kind($master) gate
    if { [llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      set pass_kind($master) buffer
    }
  }
  return $pass_kind($master)
}

set sinks {}
set max_fanout 0
set max_depth 0
set pending [list [list $port_net 0 "-" 0]]
while { [llength $pending] } {
  set pending_next {}
  foreach entry $pending {
    lassign $entry net depth branch gated
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] > $max_fanout } {
      set max_fanout [llength $loads]
      set widest_net [$net getName]
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if { [info exists register_pin($iterm)] } {
        lappend sinks [list $register_pin($iterm) $iterm $depth $branch $gated]
        set max_depth [expr { max($max_depth, $depth) }]
        continue
      }
      set inst_branch $branch
      if { [string match "${trunk_prefix}*" [$inst getName]] } {
        set inst_branch [$inst getName]
      }
      set inst_gated $gated
      if { [passes_clock [[$inst getMaster] getName]] == "gate" } {
        set inst_gated 1
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending_next [list [$output getNet] [expr { $depth + 1 }] $inst_branch $inst_gated]
        }
      }
    }
  }
  set pending $pending_next
}

if { ![llength $sinks] } {
  fail "no sink found below port [$port getName]"
}

# Every register clock pin of the clock must have been reached by the walk.
if { [llength $register_pins] != [llength $sinks] } {
  fail "walk found [llength $sinks] sinks, the timer [llength $register_pins] register clock pins"
}

# TREE CHECK
set port_loads [llength [$port_net getITerms]]
if { $port_loads > $fanout_limit } {
  fail "tree not built: port [$port getName] drives $port_loads pins"
}
set direct 0
foreach sink $sinks {
  if { [lindex $sink 2] == 0 } {
    incr direct
  }
}
if { $direct } {
  fail "tree not built: $direct sinks hang on the port net"
}

# REGIONS
# Regions follow the macros: west of their east edge or east of it, and the bands between
# the macro rows.
proc region_of { iterm } {
  global region_x region_y
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  set column [expr { $x < $region_x ? "west" : "main" }]
  set band 0
  foreach edge $region_y {
    if { $y >= $edge } {
      incr band
    }
  }
  return "$column$band"
}

set region_x 0
set row_tops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set region_x [expr { max($region_x, [$box xMax]) }]
    if { [lsearch $row_tops [$box yMax]] < 0 } {
      lappend row_tops [$box yMax]
    }
  }
}
set region_y [lrange [lsort -integer $row_tops] 0 end-1]

# ARRIVALS
# Rising-edge arrivals at the late derate, from the port, with the port's driving cell.
if { ![get_property $clock is_propagated] } {
  fail "clock $clock_name is ideal in $sdc_file"
}
set worst 0.0
set best 1e9
set total 0.0
set macro_sinks 0
set slew_worst 0.0
array set group_values {}
foreach sink $sinks {
  lassign $sink pin iterm depth branch gated
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" } {
    fail "no arrival at [get_full_name $pin]"
  }
  set sink_arrival($iterm) $arrival
  set worst [expr { max($worst, $arrival) }]
  set slew_worst [expr { max($slew_worst, [get_property $pin slew_max_rise]) }]
  set best [expr { min($best, $arrival) }]
  set total [expr { $total + $arrival }]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set kind macro
    incr macro_sinks
  } elseif { $gated } {
    set kind gated
  } else {
    set kind direct
  }
  lappend group_values(region:[region_of $iterm]:$kind) $arrival
  lappend group_values(branch:$branch) $arrival
  lappend group_values(depth:$depth) $arrival
}
set mean [expr { $total / [llength $sinks] }]
set skew [expr { $worst - $best }]

# BREAKDOWN
proc mean_of { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / [llength $values] }]
}

puts [format "%-44s %6s %7s %7s %7s" group sinks min mean max]
foreach group [lsort [array names group_values]] {
  set values $group_values($group)
  set sorted [lsort -real $values]
  puts [format "%-44s %6d %7.3f %7.3f %7.3f" $group [llength $values] \
    [lindex $sorted 0] [mean_of $values] [lindex $sorted end]]
}
puts "widest net $widest_net with $max_fanout loads, deepest sink $max_depth cells below the port"
puts [format "worst rising slew at a sink %.3f ns" $slew_worst]

# SRAM LEADS
# The tree builder aims every macro clock pin at the latest register tap's mean arrival less
# its macro lead. The aim is taken again from this database's arrivals, so it moves with the
# parasitics, and the lead is read from the tree script so that the two never disagree.
set trunk_script [file join $root flow cts_trunk.tcl]
if { [catch { open $trunk_script } channel] } {
  fail "cannot read the tree script ($trunk_script)"
}
set trunk_text [read $channel]
close $channel
if { ![regexp -line {^set ::macro_lead ([0-9.]+)} $trunk_text -> macro_lead] } {
  fail "no macro lead set in $trunk_script"
}

set latest_tap ""
foreach group [array names group_values branch:*] {
  set tap [string range $group [string length branch:] end]
  if { ![string match ${trunk_prefix}*_registers $tap] && ![string match ${trunk_prefix}*_gates_* $tap] } {
    continue
  }
  set tap_mean [mean_of $group_values($group)]
  if { $latest_tap == "" || $tap_mean > $latest_mean } {
    set latest_tap $tap
    set latest_mean $tap_mean
  }
}
if { $latest_tap == "" } {
  fail "no register or gate tap named ${trunk_prefix}* in the tree"
}
set macro_aim [expr { $latest_mean - $macro_lead }]
puts [format "macro aim %.3f ns: latest register tap %s at %.3f ns less the macro lead of %.3f ns" \
  $macro_aim $latest_tap $latest_mean $macro_lead]

# A macro's capture registers are the registers that its read data reaches. The lead needed is
# the capture mean lead at which its worst read would have exactly the read margin.
suppress_message STA 1010
set read_misses {}
set macro_rows {}
foreach sink $sinks {
  lassign $sink pin iterm
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set macro [get_cells -of_objects $pin]
  set macro_name [get_full_name $macro]
  set captures {}
  foreach endpoint [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only -flat] {
    foreach capture_iterm [[[sta::sta_to_db_pin $endpoint] getInst] getITerms] {
      if { [info exists sink_arrival($capture_iterm)] } {
        lappend captures $capture_iterm
      }
    }
  }
  set captures [lsort -unique $captures]
  if { ![llength $captures] } {
    fail "the read data of $macro_name reaches no $clock_name register"
  }
  set capture_arrivals [lmap capture $captures { set sink_arrival($capture) }]
  set capture_mean [mean_of $capture_arrivals]
  set capture_latest [lindex [lsort -real $capture_arrivals] end]
  set pin_arrival $sink_arrival($iterm)

  set read_slack ""
  foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 8 -endpoint_path_count 1] {
    if { [$path check_role] == "setup" && ($read_slack == "" || [get_property $path slack] < $read_slack) } {
      set read_slack [get_property $path slack]
    }
  }
  if { $read_slack == "" } {
    fail "no read of $macro_name is timed"
  }

  set lead_mean [expr { $capture_mean - $pin_arrival }]
  set lead_needed [expr { $lead_mean + $read_margin - $read_slack }]
  set status ok
  if { $lead_mean < $lead_needed } {
    set status MISS
    lappend read_misses [format "%s read %+.3f ns, lead %.3f of %.3f ns" \
      $macro_name $read_slack $lead_mean $lead_needed]
  }
  lappend macro_rows [format "%-26s %7.3f %7.3f %+7.3f %8d %7.3f %7.3f %9.3f %11.3f %11.3f %+10.3f  %s" \
    $macro_name $pin_arrival $macro_aim [expr { $pin_arrival - $macro_aim }] [llength $captures] \
    $capture_mean $capture_latest $lead_mean [expr { $capture_latest - $pin_arrival }] \
    $lead_needed $read_slack $status]
}

puts [format "%-26s %7s %7s %7s %8s %7s %7s %9s %11s %11s %10s  %s" macro pin aim late captures \
  mean latest lead_mean lead_latest lead_needed read_slack status]
foreach row [lsort $macro_rows] {
  puts $row
}

# SUMMARY
set verdict pass
set reasons $read_misses
if { $parasitics ne "placement estimate" } {
  if { $worst > $insertion_limit } {
    lappend reasons [format "insertion %.3f over %.3f ns" $worst $insertion_limit]
  }
  if { $skew > $skew_limit } {
    lappend reasons [format "skew %.3f over %.3f ns" $skew $skew_limit]
  }
}
if { [llength $reasons] } {
  set verdict "FAIL ([join $reasons {, }])"
}
puts [format "clock %s %s: %d sinks (%d macro), insertion worst %.3f mean %.3f ns, skew %.3f ns, limits %.2f and %.2f ns, %s: %s" \
  $clock_name $corner [llength $sinks] $macro_sinks $worst $mean $skew $insertion_limit $skew_limit $parasitics $verdict]
if { [llength $reasons] } {
  exit 1
}
