# Usage: FLOORPLAN_ODB=<run>/3_place.odb MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
#   PLATFORM_DIR=<flow>/platforms/ihp-sg13g2 openroad -no_init -exit tests/check_floorplan.tcl
# OUTLINE_MK replaces flow/outline.mk as the frozen outline, PENDING replaces tb/pending.
# TRIAL_ROUTE=<folder> adds the trial global route, which takes minutes, and writes its congestion
# report and picture there (CONGESTION_PNG names another picture file); run it with
# QT_QPA_PLATFORM=offscreen.

set test_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $test_dir] flow]
source [file join $flow_dir bands.tcl]
source [file join $test_dir mouths.tcl]

set utilization_target 52.0
# Cell area at global placement lacks the repair and tree cells, and the FIFO depth may still
# move by 1,200 cells. Two points are about 10% of the planned cell area.
set utilization_tolerance 2.0
set utilization_key floorplan_utilization ;# row of the pending list for a miss
set aspect_target 1.3
set aspect_tolerance 0.01
set chain_target 16
set chain_balance 0.10
set pin_layers {Metal2 Metal3}
set sync_pattern {(^|[./])u_\w*sync\w*[./]}
if { [info exists ::env(SCAN_SYNC_PATTERN)] } {
  set sync_pattern $::env(SCAN_SYNC_PATTERN)
}

set failures 0
proc result { name passed message } {
  global failures
  if { $passed } {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    incr failures
  }
}

# A check that stops with an error fails
proc check { name body } {
  if { [catch { uplevel 1 $body } message] } {
    result $name 0 "cannot run: $message"
  }
}

# PENDING LIST
# A miss passes only while the project's pending list holds a row for it under its key, with
# its figure and cause. The reason text of the row, or an empty string.
set pending_file [file join [file dirname $test_dir] tb pending]
if { [info exists ::env(PENDING)] } {
  set pending_file $::env(PENDING)
}

proc pending_row { key } {
  global pending_file
  set handle [open $pending_file r]
  set reason ""
  while { [gets $handle line] >= 0 } {
    if { [lindex [split [string trim $line]] 0] == $key } {
      set reason [string trim [string range [string trim $line] [string length $key] end]]
      if { $reason == "" } {
        set reason "(no reason given)"
      }
    }
  }
  close $handle
  return $reason
}

if { ![info exists ::env(FLOORPLAN_ODB)] || ![file exists $::env(FLOORPLAN_ODB)] } {
  puts "FAIL load: set FLOORPLAN_ODB to a placed database"
  exit 1
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr { double([$tech getDbUnitsPerMicron]) }]

proc um { value } {
  global dbu
  return [expr { $value / $dbu }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    lappend cells $inst
  }
}

# OUTLINE
check outline {
  set outline_file [file join $flow_dir outline.mk]
  if { [info exists ::env(OUTLINE_MK)] } {
    set outline_file $::env(OUTLINE_MK)
  }
  set handle [open $outline_file r]
  set text [read $handle]
  close $handle
  regexp {DIE_AREA\s*=\s*([\d. ]+)} $text -> die_setting
  regexp {CORE_AREA\s*=\s*([\d. ]+)} $text -> core_setting
  set matches 1
  foreach expected [concat $die_setting $core_setting] actual [concat $die $core] {
    if { abs($expected - $actual) > 0.005 } {
      set matches 0
    }
  }
  result outline $matches "die {$die} core {$core} against [file tail $outline_file]"
}

check aspect {
  set aspect [expr { ([lindex $die 2] - [lindex $die 0]) / ([lindex $die 3] - [lindex $die 1]) }]
  result aspect [expr { abs($aspect - $aspect_target) / $aspect_target <= $aspect_tolerance }] \
    [format "die %.4f wide to tall (target %.2f within %.0f%%)" $aspect $aspect_target [expr { 100 * $aspect_tolerance }]]
}

check utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr { $macro_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
  set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
  set figure [format "%.2f%% of the core, cells %.0f um2 and macros %.0f um2 (target %.0f +- %.0f)" \
    $utilization $cell_area $macro_area $utilization_target $utilization_tolerance]
  set met [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }]
  set listed [pending_row $utilization_key]
  if { $met } {
    result utilization [expr { $listed == "" }] [expr { $listed == "" ? $figure : \
      "$figure, met, but listed as a miss under $utilization_key in $pending_file: remove the row" }]
  } elseif { $listed != "" } {
    puts "MISS utilization: $figure (listed: $listed)"
  } else {
    result utilization 0 "$figure, a miss with no row $utilization_key in $pending_file"
  }
}

# MACROS
check macros {
  set geometry [txf_bands]
  set bands [dict get $geometry bands]
  set problems {}
  set slices {}
  foreach inst $macros {
    set name [$inst getName]
    if { [[$inst getMaster] getName] != $::txf_sram_master } {
      lappend problems "$name is an unexpected macro"
      continue
    }
    if { ![regexp {u_slice_(\d+)$} $name -> slice] } {
      lappend problems "$name has no slice number"
      continue
    }
    lappend slices $slice
    if { [$inst getOrient] != "R0" } {
      lappend problems "$name is [$inst getOrient]"
    }
    if { ![$inst isFixed] } {
      lappend problems "$name is not fixed"
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [txf_slice_place $slice] band column
    set expected_y0 [dict get [lindex $bands $band] macro_y0]
    if { abs($y0 - $expected_y0) > 0.005 } {
      lappend problems [format "%s at y %.2f, its row is at %.2f" $name $y0 $expected_y0]
    }
    if { $column == 0 && abs($x0 - $core_x0) > 0.005 } {
      lappend problems [format "%s at x %.2f is not flush with the west core edge" $name $x0]
    }
    if { $column == 1 && abs($x0 - ([lindex [dict get $geometry column_x] 0] + [dict get $geometry macro_w] + $::txf_macro_gap)) > 0.5 } {
      lappend problems [format "%s at x %.2f is not %.0f um east of its neighbour" $name $x0 $::txf_macro_gap]
    }
    if { $band == 2 && abs($y1 - $core_y1) > 0.005 } {
      lappend problems [format "%s top at %.2f is not against the north core edge" $name $y1]
    }

    # Every signal pin on the south edge of the placed macro
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] != "SIGNAL" } {
        continue
      }
      set pin_box [$iterm getBBox]
      if { [um [$pin_box yMin]] - $y0 > 1.0 } {
        lappend problems "pin [$mterm getName] of $name is not on its south edge"
        break
      }
    }
  }
  set expected {0 1 2 3 4 5}
  if { [lsort -integer $slices] != $expected } {
    lappend problems "slices found: [lsort -integer $slices]"
  }
  result macros [expr { [llength $problems] == 0 }] \
    [expr { [llength $problems] == 0 ? "six slices R0, pins south, west flush, north row at the north edge, 20 um gaps" : [join [lrange $problems 0 4] "; "] }]
}

# KEEP-OUTS
# Rows are cut under every macro and its halo, so the gap between the two macros of a row must
# hold no row across its width, and no cell may lie inside a halo.
check keep_outs {
  set zones {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend zones [list "halo of [$inst getName]" [list \
      [expr { $x0 - $::txf_halo_x }] [expr { $y0 - $::txf_halo_y }] \
      [expr { $x1 + $::txf_halo_x }] [expr { $y1 + $::txf_halo_y }]]]
  }

  set row_boxes [lmap row [$block getRows] { box_um [$row getBBox] }]
  set gaps_blocked 0
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if { $x1 + $::txf_macro_gap > [dict get [txf_bands] macros_x1] } {
      continue
    }
    set covered 1
    foreach row_box $row_boxes {
      lassign $row_box rx0 ry0 rx1 ry1
      if { $rx1 > $x1 + 0.001 && $rx0 < $x1 + $::txf_macro_gap - 0.001 && $ry1 > $y0 + 0.001 && $ry0 < $y1 - 0.001 } {
        set covered 0
      }
    }
    incr gaps_blocked $covered
  }

  # Global placement leaves cells across zone edges, so an unlegal database is legalized here
  # first, and the check then holds the rows to what the legalizer makes of them.
  set stage "legal placement"
  if { [catch { check_placement } ] } {
    detailed_placement
    set stage "legalized in this session"
  }
  set intruders {}
  foreach inst $cells {
    if { ![$inst isPlaced] } {
      lappend intruders "[$inst getName] unplaced"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach zone $zones {
      lassign [lindex $zone 1] zx0 zy0 zx1 zy1
      if { $x1 > $zx0 + 0.001 && $x0 < $zx1 - 0.001 && $y1 > $zy0 + 0.001 && $y0 < $zy1 - 0.001 } {
        lappend intruders [format "%s at (%.1f, %.1f) in %s" [$inst getName] $x0 $y0 [lindex $zone 0]]
        break
      }
    }
  }
  set passed [expr { [llength $intruders] == 0 && $gaps_blocked >= 3 }]
  result keep_outs $passed [format "%s, %d halos, %d macro gaps without rows, %d cells inside%s" \
    $stage [llength $zones] $gaps_blocked [llength $intruders] \
    [expr { [llength $intruders] > 0 ? ", first [lindex $intruders 0]" : "" }]]
}

# BANDS
# Every datapath register named in the band rules lies in its band: in the main region at the
# band's height, or in the strip under the band's macros.
check bands {
  set geometry [txf_bands]
  set bands [dict get $geometry bands]
  set macros_x1 [dict get $geometry macros_x1]
  set main_x0 [dict get $geometry main_x0]
  set rule_count [expr { [llength $::txf_band_rules] / 3 }]
  for { set rule 0 } { $rule < $rule_count } { incr rule } {
    set found($rule) 0
  }
  set placed [dict create]
  set strays {}
  foreach inst $cells {
    set member [txf_band_member [$inst getName]]
    if { [llength $member] == 0 || [$inst findITerm CLK] == "NULL" } {
      continue
    }
    lassign $member area band rule
    incr found($rule)
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
    set limits [lindex $bands $band]
    if { $area == "main" } {
      set inside [expr { $x >= $main_x0 && $y >= [dict get $limits band_y0] && $y <= [dict get $limits band_y1] }]
    } else {
      set inside [expr { $x <= $macros_x1 && $y >= [dict get $limits strip_y0] && $y <= [dict get $limits strip_y1] }]
    }
    if { $inside } {
      dict incr placed "${area}_band$band"
    } else {
      lappend strays [format "%s at (%.0f, %.0f) outside %s_band%d" [$inst getName] $x $y $area $band]
    }
  }
  set problems {}
  for { set rule 0 } { $rule < $rule_count } { incr rule } {
    if { $found($rule) == 0 } {
      lappend problems "no register for [lindex $::txf_band_rules [expr { 3 * $rule + 2 }]]"
    }
  }
  if { [llength $strays] > 0 } {
    lappend problems "[llength $strays] registers outside their band, first [lindex $strays 0]"
  }
  set counts [join [lmap key [lsort [dict keys $placed]] { format "%s %d" $key [dict get $placed $key] }] ", "]
  result bands [expr { [llength $problems] == 0 }] \
    [expr { [llength $problems] == 0 ? "registers in place: $counts" : [join $problems "; "] }]
}

# PINS
proc expand_pins { token } {
  if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> name high low] } {
    set names {}
    set step [expr { $high >= $low ? -1 : 1 }]
    for { set bit $high } { $bit != $low + $step } { incr bit $step } {
      lappend names "$name\[$bit\]"
    }
    return $names
  }
  return [list $token]
}

check pins {
  set geometry [txf_bands]
  set bands [dict get $geometry bands]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set range(corner) [list $die_x0 [expr { $die_x0 + 50.0 }]]
  set range(macros) [list $core_x0 [dict get $geometry macros_x1]]
  set range(main) [list [dict get $geometry macros_x1] $core_x1]
  for { set band 0 } { $band < 3 } { incr band } {
    set range(strip$band) [list [dict get [lindex $bands $band] strip_y0] [dict get [lindex $bands $band] strip_y1]]
    set range(band$band) [list [dict get [lindex $bands $band] band_y0] [dict get [lindex $bands $band] band_y1]]
  }

  set handle [open [file join $flow_dir pin_order.cfg] r]
  set problems {}
  set counted [dict create west 0 east 0 south 0 north 0]
  set listed 0
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    set edge [lindex $line 0]
    set region [lindex $line 1]
    set previous ""
    foreach token [lrange $line 2 end] {
      foreach name [expand_pins $token] {
        incr listed
        set bterm [$block findBTerm $name]
        if { $bterm == "NULL" } {
          lappend problems "$name missing"
          continue
        }
        set pins [$bterm getBPins]
        if { [llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED} } {
          lappend problems "$name not placed"
          continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        lassign [box_um $box] x0 y0 x1 y1
        set layer [[$box getTechLayer] getName]
        if { [lsearch $pin_layers $layer] < 0 } {
          lappend problems "$name on $layer"
        }
        if { abs($x0 - $die_x0) < 0.01 } {
          set side west
          set along [expr { ($y0 + $y1) / 2 }]
        } elseif { abs($x1 - $die_x1) < 0.01 } {
          set side east
          set along [expr { ($y0 + $y1) / 2 }]
        } elseif { abs($y0 - $die_y0) < 0.01 } {
          set side south
          set along [expr { ($x0 + $x1) / 2 }]
        } else {
          set side north
          set along [expr { ($x0 + $x1) / 2 }]
        }
        dict incr counted $side
        if { $side != $edge } {
          lappend problems "$name on the $side edge, listed $edge"
          continue
        }
        lassign $range($region) low high
        if { $along < $low || $along > $high } {
          lappend problems [format "%s at %.2f outside %s (%.2f to %.2f)" $name $along $region $low $high]
        }

        # West and east run north to south, south runs west to east
        if { $previous != "" } {
          if { ($edge == "south" && $along <= $previous) || ($edge != "south" && $along >= $previous) } {
            lappend problems "$name out of order"
          }
        }
        set previous $along
      }
    }
  }
  close $handle
  set ports [llength [$block getBTerms]]
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] == "SIGNAL" } {
      incr signal_ports
    }
  }
  if { $signal_ports != $listed } {
    lappend problems "$signal_ports signal ports, $listed listed"
  }
  result pins [expr { [llength $problems] == 0 }] [format "west %d, east %d, south %d, north %d%s" \
    [dict get $counted west] [dict get $counted east] [dict get $counted south] [dict get $counted north] \
    [expr { [llength $problems] > 0 ? "; [llength $problems] faults, first: [join [lrange $problems 0 2] {; }]" : " as in flow/pin_order.cfg" }]]
}

# PIN RULES
# The edge rules of the specification, read from the database alone: no west pin level with a
# macro, each 128-bit group of spe_data within its strip and of line_data within its band, the
# clock and reset within 50 um of the southwest corner, and the overhead port below the main
# region.
set corner_reach 50.0

proc bus_band { name } {
  if { [regexp {^(?:spe|line)_data\[(\d+)\]$} $name -> bit] } {
    return [expr { $bit / 128 }]
  }
  if { [regexp {^(?:spe_valid|spe_ready|spe_fp|line_fp)$} $name] } {
    return 1
  }
  return ""
}

check pin_rules {
  set geometry [txf_bands]
  set bands [dict get $geometry bands]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set rows [lmap inst $macros { lrange [box_um [$inst getBBox]] 1 3 }]
  set problems {}
  set counted [dict create level 0 strip 0 band 0 corner 0 main 0]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if { [llength $pins] != 1 } {
      lappend problems "$name has [llength $pins] pins"
      continue
    }
    lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
    set band [bus_band $name]

    if { abs($x0 - $die_x0) < 0.01 } {
      dict incr counted level
      foreach row $rows {
        lassign $row row_y0 row_x1 row_y1
        if { $y1 > $row_y0 && $y0 < $row_y1 } {
          lappend problems [format "%s at y %.2f is level with the macro row %.2f to %.2f" $name $y $row_y0 $row_y1]
          break
        }
      }
      if { $band != "" } {
        dict incr counted strip
        set limits [lindex $bands $band]
        if { $y0 < [dict get $limits strip_y0] || $y1 > [dict get $limits strip_y1] } {
          lappend problems [format "%s at y %.2f is outside strip %d" $name $y $band]
        }
      }
    } elseif { abs($x1 - $die_x1) < 0.01 && $band != "" } {
      dict incr counted band
      set limits [lindex $bands $band]
      if { $y0 < [dict get $limits band_y0] || $y1 > [dict get $limits band_y1] } {
        lappend problems [format "%s at y %.2f is outside band %d" $name $y $band]
      }
    }

    if { $name in {tx_clk tx_rst_n} } {
      dict incr counted corner
      set distance [expr { hypot($x - $die_x0, $y - $die_y0) }]
      if { abs($y0 - $die_y0) > 0.01 || $distance > $corner_reach } {
        lappend problems [format "%s at (%.2f, %.2f) is %.1f um from the southwest corner" $name $x $y $distance]
      }
    }
    if { [string match ohp_* $name] } {
      dict incr counted main
      if { abs($y0 - $die_y0) > 0.01 || $x0 < [dict get $geometry main_x0] || $x1 > $core_x1 } {
        lappend problems [format "%s at (%.2f, %.2f) is not below the main region" $name $x $y]
      }
    }
  }
  # Port counts of the specification, so that a renamed port cannot slip past every rule
  foreach { key expected } { strip 387 band 385 corner 2 main 103 } {
    if { [dict get $counted $key] != $expected } {
      lappend problems "[dict get $counted $key] pins found for the $key rule, $expected expected"
    }
  }
  result pin_rules [expr { [llength $problems] == 0 }] [format \
    "checked %d west pins against %d macros and %d against their strips, %d east pins against their bands, %d against %.0f um of the southwest corner, %d ohp pins against the main region%s" \
    [dict get $counted level] [llength $rows] [dict get $counted strip] [dict get $counted band] \
    [dict get $counted corner] $corner_reach [dict get $counted main] \
    [expr { [llength $problems] > 0 ? "; [llength $problems] faults, first: [join [lrange $problems 0 2] {; }]" : "" }]]
}

# SCAN CHAINS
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
  return [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "" }]
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate|clkbuf)} [[$inst getMaster] getName]]
}

# Port or instance behind a pin, through buffers, inverters and clock gates
proc source_of { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver [net_driver $net]
    if { $driver == "" || [string match "*dbBTerm*" $driver] } {
      return $driver
    }
    set inst [$driver getInst]
    if { [$inst findITerm GCLK] != "NULL" } {
      set iterm [$inst findITerm CLK]
    } elseif { [single_input $inst] != "" && [$inst findITerm SCD] == "NULL" } {
      set iterm [single_input $inst]
    } else {
      return $driver
    }
  }
  return ""
}

set clock_cache [dict create]
proc clock_of { inst } {
  global clock_cache
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if { $net != "NULL" && [dict exists $clock_cache $net] } {
    return [dict get $clock_cache $net]
  }
  set source [source_of $iterm]
  set clock "none"
  if { $source != "" && [string match "*dbBTerm*" $source] } {
    set clock [$source getName]
  }
  if { $net != "NULL" } {
    dict set clock_cache $net $clock
  }
  return $clock
}

# Scan path successors of a net, through buffers: scan inputs, lockup latches and ports
proc successors { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SCD" } {
        lappend found [list flop $inst]
      } elseif { $pin == "D" && [[$inst getMaster] getName] == "sg13g2_dllrq_1" } {
        lappend found [list lockup $inst]
      } elseif { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if { [regexp {^scan_out\[} [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

proc first_stage { inst } {
  global sync_pattern
  if { [regexp -- $sync_pattern [$inst getName]] } {
    return 1
  }
  set source [source_of [$inst findITerm D]]
  if { $source == "" } {
    return 0
  }
  if { [string match "*dbBTerm*" $source] } {
    return [string match "*rst*" [$source getName]]
  }
  set driver [$source getInst]
  if { [string match "sg13g2_tie*" [[$driver getMaster] getName]] } {
    return 1
  }
  if { [$driver findITerm CLK] != "NULL" && [clock_of $driver] != [clock_of $inst] } {
    return 1
  }
  return 0
}

check scan_chains {
  # Unused spare flops join no chain, since they hold no function
  set scan_flops {}
  set spare_flops 0
  foreach inst $cells {
    if { [$inst findITerm SCD] == "NULL" } {
      continue
    }
    if { [string match spare_* [$inst getName]] } {
      incr spare_flops
    } else {
      lappend scan_flops $inst
    }
  }
  set plain_flops 0
  foreach inst $cells {
    if { [regexp {^sg13g2_df} [[$inst getMaster] getName]] } {
      incr plain_flops
    }
  }

  set problems {}
  set lengths {}
  set visited [dict create]
  set lockups 0
  set scan_en [[$block findBTerm scan_en] getNet]
  for { set index 0 } { $index < $chain_target } { incr index } {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if { $scan_in == "NULL" } {
      lappend problems "no scan_in\[$index\]"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set last ""
    set ended ""
    set changes_with_lockup 0
    set changes 0
    set after_lockup 0
    while { $ended == "" } {
      set next [successors $net]
      if { [llength $next] != 1 } {
        set ended "branch of [llength $next] after [expr { $last == "" ? "scan_in" : [$last getName] }]"
        break
      }
      lassign [lindex $next 0] kind object
      switch $kind {
        port {
          set ended [$object getName]
        }
        lockup {
          incr lockups
          set after_lockup 1
          set net [[$object findITerm Q] getNet]
        }
        flop {
          if { [dict exists $visited [$object getName]] } {
            set ended "loop at [$object getName]"
            break
          }
          dict set visited [$object getName] $index
          incr length
          set clock [clock_of $object]
          if { [llength $clocks] > 0 && $clock != [lindex $clocks end] } {
            incr changes
            if { $after_lockup } {
              incr changes_with_lockup
            }
          }
          if { [llength $clocks] == 0 || $clock != [lindex $clocks end] } {
            lappend clocks $clock
          }
          set after_lockup 0
          set enable_net [[$object findITerm SCE] getNet]
          if { $enable_net != $scan_en && [source_of [$object findITerm SCE]] != [lindex [$scan_en getBTerms] 0] } {
            lappend problems "SCE of [$object getName] is not on scan_en"
          }
          set last $object
          set net [[$object findITerm Q] getNet]
          if { $net == "NULL" } {
            set ended "open Q at [$object getName]"
          }
        }
      }
    }
    if { $ended != "scan_out\[$index\]" } {
      lappend problems "chain $index ends at $ended"
    }
    if { $changes > 1 || $changes != $changes_with_lockup } {
      lappend problems "chain $index changes clock $changes times, $changes_with_lockup through a lockup latch ($clocks)"
    }
    if { $last != "" && [first_stage $last] } {
      lappend problems "chain $index ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }

  set unchained 0
  foreach inst $scan_flops {
    if { ![dict exists $visited [$inst getName]] } {
      incr unchained
    }
  }
  if { $unchained > 0 } {
    lappend problems "$unchained scan flops are in no chain"
  }
  if { $plain_flops > 0 } {
    lappend problems "$plain_flops flops without scan"
  }
  set total [tcl::mathop::+ 0 {*}$lengths]
  set mean [expr { [llength $lengths] > 0 ? double($total) / [llength $lengths] : 0 }]
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set shortest [expr { [llength $lengths] > 0 ? [tcl::mathfunc::min {*}$lengths] : 0 }]
  if { $mean == 0 || ($longest - $shortest) / $mean > $chain_balance } {
    lappend problems "lengths $lengths are not within [expr { int(100 * $chain_balance) }]%"
  }
  result scan_chains [expr { [llength $problems] == 0 }] [format "%d chains, %d flops, lengths %s to %s, %d lockup latches, %d spare flops exempt%s" \
    [llength $lengths] $total $shortest $longest $lockups $spare_flops \
    [expr { [llength $problems] > 0 ? "; [llength $problems] faults, first: [join [lrange $problems 0 2] {; }]" : "" }]]
}

# ROUTING LAYERS
check routing_layers {
  foreach name {Metal1 Metal5} {
    set level($name) [[$tech findLayer $name] getRoutingLevel]
  }
  set problems {}
  if { [info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)] } {
    set minimum [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set maximum [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set origin "flow settings $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  } else {
    set minimum [$block getMinRoutingLayer]
    set maximum [$block getMaxRoutingLayer]
    set origin "database levels $minimum to $maximum"
  }
  if { $minimum < $level(Metal1) || $maximum != $level(Metal5) } {
    lappend problems "signals on levels $minimum to $maximum"
  }

  # Nothing on TopMetal2: supply, signal wires, pins and obstructions
  set top2 [$tech findLayer TopMetal2]
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          if { [$via getTopLayer] == $top2 || [$via getBottomLayer] == $top2 } {
            incr shapes
          }
        } elseif { [$box getTechLayer] == $top2 } {
          incr shapes
        }
      }
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      foreach shape [$wire getShapes] {
        if { [$shape getTechLayer] == $top2 } {
          incr shapes
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] == $top2 } {
          incr shapes
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] == $top2 } {
      incr shapes
    }
  }
  if { $shapes > 0 } {
    lappend problems "$shapes shapes on TopMetal2"
  }
  result routing_layers [expr { [llength $problems] == 0 }] \
    [expr { [llength $problems] == 0 ? "$origin, nothing on TopMetal2" : [join $problems "; "] }]
}

# MOUTH TRACK BUDGETS
# Nets through each strip mouth against the horizontal tracks across it that the flow's global
# route can use. The budget holds at one net a track.
set budget_ratio 1.0
set route_settings [expr { ![catch { txf_route_settings $flow_dir } route_error] }]

check mouth_budgets {
  if { !$route_settings } {
    error "route settings of the flow: $route_error"
  }
  set mouths [txf_mouths]
  set nets [txf_mouth_nets $mouths]
  set layers [txf_horizontal_layers]
  set problems {}
  set figures {}
  set index 0
  foreach mouth $mouths {
    set usable 0
    set parts {}
    foreach layer $layers {
      set tracks [txf_mouth_tracks $layer $mouth]
      incr usable [dict get $tracks usable]
      lappend parts [format "%s %d of %d (%d under %d straps, adjustment %.2f)" [$layer getName] \
        [dict get $tracks usable] [dict get $tracks tracks] [dict get $tracks blocked] \
        [dict get $tracks straps] [dict get $tracks adjustment]]
    }
    set count [lindex $nets $index]
    set ratio [expr { $usable > 0 ? double($count) / $usable : 1e9 }]
    puts [format "mouth %d: x %.2f, y %.2f to %.2f: %d nets, %d tracks, ratio %.2f; %s" $index \
      [dict get $mouth x] [dict get $mouth y0] [dict get $mouth y1] $count $usable $ratio [join $parts ", "]]
    lappend figures [format "strip %d %d/%d" $index $count $usable]
    if { $ratio > $budget_ratio } {
      lappend problems [format "strip %d has %d nets for %d tracks" $index $count $usable]
    }
    incr index
  }
  result mouth_budgets [expr { [llength $problems] == 0 }] \
    "nets/tracks [join $figures {, }][expr { [llength $problems] > 0 ? "; [join $problems {; }]" : "" }]"
}

# TRIAL GLOBAL ROUTE
# The placed database routed as the flow's global route stage would route it, and the router's
# overflow summed in each mouth box. The floorplan passes only with no overflow at a mouth.
if { [info exists ::env(TRIAL_ROUTE)] } {
  check mouth_overflow {
    if { !$route_settings } {
      error "route settings of the flow: $route_error"
    }
    set route_dir $::env(TRIAL_ROUTE)
    file mkdir $route_dir
    set congestion_report [file join $route_dir congestion.rpt]
    file delete $congestion_report

    set started [clock seconds]
    global_route -congestion_report_file $congestion_report -congestion_iterations 30 -verbose \
      -allow_congestion
    set seconds [expr { [clock seconds] - $started }]
    if { ![grt::have_routes] } {
      error "the global route left no routes"
    }

    # The router writes the report only where overflow is left
    set mouths [txf_mouths]
    set sums [txf_mouth_overflow $congestion_report $mouths]
    set figures {}
    set problems {}
    for { set index 0 } { $index < [llength $mouths] } { incr index } {
      lappend figures "strip $index [lindex $sums $index]"
      if { [lindex $sums $index] > 0 } {
        lappend problems "strip $index"
      }
    }

    # CONGESTION PICTURE
    # The router's usage of the horizontal layers, which carry the strip buses through the
    # mouths. Gcells under 60% are left clear.
    set picture [file join $route_dir congestion.png]
    if { [info exists ::env(CONGESTION_PNG)] } {
      set picture $::env(CONGESTION_PNG)
    }
    file delete $picture
    set ::congestion_picture $picture
    gui::show {
      gui::fit
      gui::set_display_controls "*" visible false
      gui::set_display_controls "Instances/*" visible true
      gui::set_display_controls "Heat Maps/Routing Congestion" visible true
      gui::set_heatmap Routing Direction Horizontal
      gui::set_heatmap Routing DisplayMin 60
      gui::set_heatmap Routing ShowLegend 1
      gui::set_heatmap Routing rebuild
      save_image -resolution 4.5 $::congestion_picture
    } false
    if { ![file exists $picture] } {
      lappend problems "no picture written"
    }

    result mouth_overflow [expr { [llength $problems] == 0 }] [format \
      "overflow by mouth box: %s; total %d over the die; routed in %d s; report %s, picture %s%s" \
      [join $figures ", "] [lindex $sums end] $seconds $congestion_report $picture \
      [expr { [llength $problems] > 0 ? "; failed at [join $problems {, }]" : "" }]]
  }
} else {
  puts "NOT RUN mouth_overflow: the trial global route runs with TRIAL_ROUTE set"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
