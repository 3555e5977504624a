# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# The repairs see the routed wires as sign-off does, from the platform's extraction rules scaled
# to each corner. Nets that the repairs make are timed with no wire until the next extraction.
source $flow_dir/scale_spef.tcl
source $flow_dir/global_route.tcl
define_process_corner -ext_model_index 0 X

proc eco_extract { } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set nominal $::env(RESULTS_DIR)/5_4_nominal.spef
  write_spef $nominal
  foreach {corner factor} {slow 1.12 fast 0.88} {
    scale_spef $nominal $::env(RESULTS_DIR)/5_4_$corner.spef $factor
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_$corner.spef
  }
  file delete $nominal
}
eco_extract

proc eco_report { title } {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set report $::env(REPORTS_DIR)/5_4_eco_limits.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set stream [open $report]
  set violations [regexp -all -line {VIOLATED} [read $stream]]
  close $stream
  puts "eco: $violations slew and capacitance lines over their limits"
}
eco_report "before repair"

# REPAIR
# The global router follows every net that the repairs make or change from here on, and gives it guides.
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

# SLEW AND CAPACITANCE
# repair_design estimates the nets that it creates with no wire at all once the extracted
# parasitics are read (EST-0027), and its buffers came back over the limit at the third route.
# Each net over a limit therefore keeps its wires: its driver is upsized one step at a time and
# timed on the extracted net. A macro output, or a driver that no size fixes, gets a buffer beside it.
proc limit_drivers { } {
  set report $::env(REPORTS_DIR)/5_4_eco_limits.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set stream [open $report]
  set drivers {}
  foreach line [split [read $stream] "\n"] {
    if { ![regexp {^(\S+)\s.*VIOLATED} $line -> name] } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name $driver] $net
    }
  }
  close $stream
  return $drivers
}

proc stronger_cells { master } {
  if { ![regexp {^(.*)_(\d+)$} $master -> base drive] } {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if { [regexp "^${base}_(\\d+)\$" $name -> size] && $size > $drive && $name ni $::env(DONT_USE_CELLS) } {
      lappend sizes [list $size $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $sizes] { lindex $entry 1 }]
}

set buffered 0
set upsized 0
dict for {driver net} [limit_drivers] {
  set pin [get_pins $driver]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [$inst isDoNotTouch] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    set location [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_name $net] -buffer_name eco_limit_buffer_$buffered \
      -net_name eco_limit_net_$buffered -location [list [expr { [$location xCenter] / 1000.0 }] [expr { [$location yMin] / 1000.0 - 5.0 }]]
    incr buffered
    continue
  }
  set fixed 0
  foreach cell [stronger_cells [[$inst getMaster] getName]] {
    replace_cell [$inst getName] $cell
    incr upsized
    if { ![dict exists [limit_drivers] $driver] } {
      set fixed 1
      break
    }
  }
  if { !$fixed } {
    set location [$inst getLocation]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_name $net] -buffer_name eco_limit_buffer_$buffered \
      -net_name eco_limit_net_$buffered -location [list [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]]
    incr buffered
  }
}
puts "eco: $upsized upsizing steps, $buffered drivers buffered"
eco_report "after upsizing"

# TIMING
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Every signal and clock wire is taken off and routed again from the updated guides. On this block
# the router could not read back wires that end on a macro pin or a port off the track grid
# (DRT-1010), and with the other old wires kept its first pass found ten times the violations of a
# fresh route.
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# SUPPLIES
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed -verbose] } {
  error "eco: nets are left unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the last extraction, because a database written after
# extract_parasitics had shorts and minimum-area errors on thousands of wires at sign-off.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

eco_extract
eco_report "after repair"
close [open $::env(RESULTS_DIR)/5_4_eco.done w]
