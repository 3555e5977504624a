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
if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
  puts "FAIL load: set PLACED_ODB to a placed database"
  exit 1
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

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
