set failures 0

proc report_check {name ok message} {
  global failures
  if {$ok} {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    incr failures
  }
}

# DATABASE
# REFERENCE_ODB, an earlier database of the same run (the floorplan's), gives the places that
# the macros and spare cells must keep.
if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
  puts "FAIL load: set PLACED_ODB to a placed database"
  exit 1
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set reference ""
if {[info exists ::env(REFERENCE_ODB)]} {
  if {![file exists $::env(REFERENCE_ODB)]} {
    puts "FAIL load: no reference database $::env(REFERENCE_ODB)"
    exit 1
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(REFERENCE_ODB)
  set reference [[$reference_db getChip] getBlock]
}

# MACROS AND CELLS LEGAL
# check_placement stops on the first illegal cell, overlap or macro off the grid.
set placement_ok [expr {![catch {check_placement -verbose} placement_message]}]
report_check placement $placement_ok [expr {$placement_ok ? "every instance legal" : $placement_message}]

set unplaced 0
set macros 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
report_check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
report_check macro_count [expr {$macros == 6}] "$macros macros"

# MACROS AND SPARES KEPT
# Macros are fixed from the floorplan on, and spare cells from their own step on: no later
# placement, fence or repair may move them.
set moved {}
set compared 0
set spares 0
foreach inst [$block getInsts] {
  set is_spare [string match spare_* [$inst getName]]
  if {![[$inst getMaster] isBlock] && !$is_spare} {
    continue
  }
  incr spares $is_spare
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend moved "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {$reference eq "" || [set original [$reference findInst [$inst getName]]] eq "NULL"} {
    continue
  }
  incr compared
  if {[$original getLocation] ne [$inst getLocation] || [$original getOrient] ne [$inst getOrient]} {
    lappend moved "[$inst getName] moved from [$original getLocation] [$original getOrient] to [$inst getLocation] [$inst getOrient]"
  }
}
report_check kept [expr {[llength $moved] == 0}] [format "%d macros and %d spare cells, %d compared with %s%s" \
  $macros $spares $compared [expr {$reference eq "" ? "no reference" : [file tail $::env(REFERENCE_ODB)]}] \
  [expr {[llength $moved] ? "; [llength $moved] faults, first: [join [lrange $moved 0 2] {; }]" : ""}]]

# FENCES
# Every member of a fence lies wholly inside one of its boxes, and no other cell lies in an
# exclusive fence.
proc inside {inst boxes} {
  set bbox [$inst getBBox]
  foreach box $boxes {
    if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set fence_faults {}
set fence_members 0
set regions [$block getRegions]
set members [dict create]
foreach region $regions {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members [$inst getName] [$region getName]
      incr fence_members
      if {![inside $inst [$region getBoundaries]]} {
        lappend fence_faults "[$inst getName] outside [$region getName]"
      }
    }
  }
}
set exclusive {}
foreach region $regions {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend exclusive [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $members [$inst getName]] || [[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set x1 [$bbox xMax]
  set y1 [$bbox yMax]
  foreach box $exclusive {
    lassign $box name bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      lappend fence_faults "[$inst getName] inside $name"
      break
    }
  }
}
report_check fences [expr {[llength $regions] > 0 && [llength $fence_faults] == 0}] \
  [format "%d fences, %d members%s" [llength $regions] $fence_members \
    [expr {[llength $fence_faults] ? "; [llength $fence_faults] faults, first: [join [lrange $fence_faults 0 2] {; }]" : " inside, no other cell in an exclusive fence"}]]

# SUPPLY PINS
# Every power and ground pin of every instance must sit on a supply net.
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check supply_pins [expr {[llength $open_supply] == 0}] \
  "[llength $open_supply] supply pins off their net [lrange $open_supply 0 4]"

# GRID IN ONE PIECE
foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name} grid_message]}]
  report_check grid_$net_name $grid_ok [expr {$grid_ok ? "connected" : $grid_message}]
}

if {$failures} {
  puts "CHECK PLACED FAIL: $failures checks failed"
  exit 1
}
puts "CHECK PLACED PASS"
