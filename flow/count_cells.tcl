set planned 34000

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts stderr "count_cells: set ODB to a placed database"
  exit 1
}
read_db $::env(ODB)

# CLASS OF EACH MASTER
proc cell_class {master} {
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    return macros
  }
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *decap* $name] || [string match *fill* $name]} {
    return excluded
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match *_tie* $name]} {
    return tie
  }
  if {[regexp {_(s?df|dl[hl])} $name]} {
    return flops
  }
  if {[regexp {_s?lgcp_} $name]} {
    return clock_gates
  }
  if {[regexp {_(buf|dlygate)} $name]} {
    return buffers
  }
  if {$type eq "CORE_ANTENNACELL" || [string match *antenna* $name]} {
    return antenna
  }
  return logic
}

# COUNT
set classes {logic flops clock_gates buffers tie antenna macros excluded}
foreach class $classes {
  set count($class) 0
}
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  incr count([cell_class [$inst getMaster]])
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

# REPORT
set placed 0
foreach class $classes {
  puts [format "%-12s %8d" $class $count($class)]
  if {$class ne "excluded"} {
    incr placed $count($class)
  }
}
puts [format "%-12s %8d" unplaced $unplaced]
puts [format "total        %8d  (fill, decap and tap excluded)" $placed]
puts [format "planned      %8d  (%+.1f%%)" $planned [expr {100.0 * ($placed - $planned) / $planned}]]
