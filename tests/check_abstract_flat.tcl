# Usage: MODE=func|shift CORNER=slow_1p08V_125C|fast_1p32V_m40C FLAT_ODB=... FLAT_SPEF=... CELL_LIB=... SRAM_LIB=...
#        FLAT_SDC="constraints/MODE.sdc constraints/spares.sdc" FLAT_OUT=... openroad -no_init -no_splash -exit tests/check_abstract_flat.tcl
# The flat side of make check-abstract: the routed block with the sign-off's parasitics and constraints, in the
# mode and corner of one sign-off run. The sign-off facts list only the worst path of each endpoint and the clock
# arrival at flops and latches, so a port whose paths are no endpoint's worst has no figure there, and a reset
# path to a clock gate or a macro has no arrival. This session writes what the check needs of both:
#   port     SIDE PORT SLACK      worst slack of every path from an input port or to an output port (ns)
#   arrival  PIN RISE FALL        clock arrival at the clock pin of every timing check, without the derate, after
#                                 the clock's rising and after its falling edge (ns)
#   release  PORT ENDPOINT CLOCK SLACK  worst path from each reset port to each endpoint that it reaches (ns)
# check_abstract.tcl holds these rows to the sign-off facts where both give a figure, so a session that does not
# time the block as the sign-off did fails there. Exit status 2 means that an input could not be read.

proc stop { message } {
  puts "FAIL flat: $message"
  exit 2
}
foreach name {MODE CORNER FLAT_ODB FLAT_SPEF CELL_LIB SRAM_LIB FLAT_SDC FLAT_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "set $name"
  }
}
foreach file [concat $::env(FLAT_ODB) $::env(FLAT_SPEF) $::env(CELL_LIB) $::env(SRAM_LIB) $::env(FLAT_SDC)] {
  if { ![file readable $file] || [file size $file] == 0 } {
    stop "$file is missing or empty"
  }
}
puts "check_abstract_flat: $::env(MODE) mode, $::env(CORNER), [file tail $::env(FLAT_SPEF)]"

if { [catch {
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(SRAM_LIB)
  read_db $::env(FLAT_ODB)
  read_spef $::env(FLAT_SPEF)
  set ::env(SIGNOFF_MODE) $::env(MODE)
  set ::env(SIGNOFF_CORNER) $::env(CORNER)
  set ::clock_tree_built 1
  foreach sdc $::env(FLAT_SDC) {
    source $sdc
  }
} message] } {
  stop "cannot load the block: $message"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set resets {tx_rst_n ohp_rst_n}
set out [open $::env(FLAT_OUT) w]
puts $out "# Written by tests/check_abstract_flat.tcl: $::env(MODE) mode, $::env(CORNER), [file tail $::env(FLAT_SPEF)]"

# PORT SLACKS, with the sign-off's derate
set ports 0
foreach object [concat [all_inputs] [all_outputs]] {
  set port [get_name $object]
  if { $port in $clock_ports } {
    continue
  }
  foreach side {max min} {
    set slack [get_property $object slack_$side]
    if { [string is double -strict $slack] && abs($slack) < 1e6 } {
      puts $out [join [list port $side $port $slack] \t]
      incr ports
    }
  }
}

# RESET PATHS, each endpoint's worst path from each reset
set ends {}
foreach port $resets {
  foreach end [sta::find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$end target_clk]
    lappend ends [list $port [get_full_name [$end pin]] [expr { $clock eq "NULL" ? "none" : [get_name $clock] }] \
                    [expr { [$end slack] * 1e9 }]]
  }
}

# CLOCK ARRIVALS, without the derate, at every clock pin of a cell that holds a timing check
unset_timing_derate
set arrivals 0
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "input" || [llength [get_property $pin clocks]] == 0 } {
    continue
  }
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
    continue
  }
  set rise [get_property $pin arrival_max_rise]
  set fall_edge [expr { [lindex [[lindex [get_property $pin clocks] 0] waveform] 1] * 1e9 }]
  set fall [expr { [get_property $pin arrival_max_fall] - $fall_edge }]
  if { [string is double -strict $rise] && [string is double -strict $fall] } {
    puts $out [join [list arrival [get_full_name $pin] $rise $fall] \t]
    incr arrivals
  }
}
foreach end $ends {
  puts $out [join [concat release $end] \t]
}
close $out
puts "check_abstract_flat: $ports port slacks, [llength $ends] reset endpoints, $arrivals clock arrivals written"
exit 0
