# Usage: MODE=func|shift CORNER=slow|fast TECH_LEF=... BLOCK_LEF=... BLOCK_LIB=... CELL_LIB=... BLOCK_SDC=...
#        FLAT_FACTS=... FLAT_SESSION=... [ABSTRACT_DIR=...] openroad -no_init -no_splash -exit tests/check_abstract.tcl
# BLOCK_SDC is the hand-off SDC of the mode, FLAT_FACTS the sta.tsv of the flat sign-off in the same mode and
# corner, and FLAT_SESSION what tests/check_abstract_flat.tcl wrote of the same run. Exit status 1 means that
# the model's figures differ from the flat run's, 2 that the views or the facts could not be read.

set design ipoh_txf
set instance u_block
set driver sg13g2_buf_4
set load_pf 0.020
set derate 0.05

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

proc sample { items } {
  if { [llength $items] == 0 } {
    return ""
  }
  return " ([join [lrange [lsort -dictionary $items] 0 4] {, }])"
}

proc stop { message } {
  puts "FAIL load: $message"
  puts "ABSTRACT FAIL"
  exit 2
}

# INPUTS
foreach name {MODE CORNER TECH_LEF BLOCK_LEF BLOCK_LIB CELL_LIB BLOCK_SDC FLAT_FACTS FLAT_SESSION} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "set $name"
  }
}
set mode $::env(MODE)
if { $mode ni {func shift} } {
  stop "MODE is func or shift, not $mode"
}
set corner $::env(CORNER)
if { $corner ni {slow fast} } {
  stop "CORNER is slow or fast, not $corner"
}
foreach name {TECH_LEF BLOCK_LEF BLOCK_LIB CELL_LIB BLOCK_SDC FLAT_FACTS FLAT_SESSION} {
  if { ![file readable $::env($name)] || [file size $::env($name)] == 0 } {
    stop "$name $::env($name) is missing or empty"
  }
}
set work_dir /tmp/check_abstract.[pid]
if { [info exists ::env(ABSTRACT_DIR)] } {
  set work_dir $::env(ABSTRACT_DIR)
}
file mkdir $work_dir
puts "check_abstract: $mode mode, $corner corner, block $::env(BLOCK_LIB)"

# PORT BUDGETS OF THE SPECIFICATION
# group {ports clock direction outside_ns}
# A scan port takes the clock of the flop at its end of the chain, which the hand-off SDC gives.
if { $mode eq "func" } {
  set groups {
    spe_in   {{spe_data[*] spe_valid} tx_clk input 3.9}
    spe_out  {{spe_ready spe_fp} tx_clk output 4.3}
    line_out {{line_data[*] line_fp} tx_clk output 4.8}
    ohp_in   {{ohp_in_data[*] ohp_in_last ohp_in_valid ohp_rd_ready} ohp_clk input 8.0}
    ohp_out  {{ohp_in_ready ohp_rd_data[*] ohp_rd_valid} ohp_clk output 7.2}
  }
  array set period {tx_clk 9.645 ohp_clk 16.0}
  set test_controls 0
} else {
  set groups {
    scan_in  {{scan_in[*]} chain input 16.0}
    scan_out {{scan_out[*]} chain output 16.0}
  }
  array set period {tx_clk 40.0 ohp_clk 40.0}
  set test_controls 1
}
array set setup_uncertainty {tx_clk 0.3 ohp_clk 0.5}
set hold_uncertainty 0.05

# Both modes bound the resets from their pins with set_max_delay -ignore_clock_latency and
# give them no hold, but the arcs differ: in the shift mode the bypass takes each reset to
# every flop, so a functional model is far too loose there and a shift model far too tight in
# the functional mode.
set resets {tx_rst_n ohp_rst_n}

proc group_of { port } {
  foreach {group spec} $::groups {
    foreach pattern [lindex $spec 0] {
      if { [string match [string map {\[ \\\[ \] \\\]} $pattern] $port] } {
        return $group
      }
    }
  }
  return ""
}

# FLAT SIGN-OFF FACTS
# Worst slack a port in each direction, the mean clock arrival at the register that the flat
# run's port delays refer to, and the clock periods, which tell the mode.
# A row that should carry a number and does not stops the check.
set number_field {reference 3 clock 2 sink 3 slack 4}
set facts [open $::env(FLAT_FACTS)]
set line_number 0
while { [gets $facts line] >= 0 } {
  incr line_number
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if { [dict exists $number_field $kind] && ![string is double -strict [lindex $fields [dict get $number_field $kind]]] } {
    stop "$::env(FLAT_FACTS) line $line_number has no number where a $kind row has one: $line"
  }
  switch [lindex $fields 0] {
    reference {
      set reference([lindex $fields 1]) [lindex $fields 3]
    }
    clock {
      set flat_period([lindex $fields 1]) [lindex $fields 2]
    }
    sdc {
      if { [lindex $fields 1] eq "set_max_delay" && "-ignore_clock_latency" in $fields } {
        foreach port $resets {
          if { "ports:$port" in [split $line " \t"] } {
            set release_bound($port) [lindex $fields end]
          }
        }
      }
    }
    sink {
      lassign $fields - clock pin arrival
      set register [string range $pin 0 [expr { [string last / $pin] - 1 }]]
      set sink($register) [list $clock $arrival]
      set sink_pin($pin) $arrival
    }
    slack {
      lassign $fields - side role on_port slack endpoint startpoint
      if { $side eq "max" && $role in {setup recovery} && $startpoint in $resets } {
        lappend release_rows [list $startpoint $slack $endpoint]
        continue
      }
      if { $on_port && $role in {"output setup" "output hold"} } {
        set port $endpoint
      } elseif { $role in {setup hold} && [group_of $startpoint] ne "" } {
        set port $startpoint
      } else {
        continue
      }
      if { ![info exists flat($side,$port)] || $slack < $flat($side,$port) } {
        set flat($side,$port) $slack
      }
    }
  }
}
close $facts
foreach clock {tx_clk ohp_clk} {
  if { ![info exists reference($clock)] } {
    stop "$::env(FLAT_FACTS) gives no reference arrival for $clock"
  }
  if { ![info exists flat_period($clock)] || abs($flat_period($clock) - $period($clock)) > 1e-3 } {
    stop "$::env(FLAT_FACTS) clocks $clock at [expr { [info exists flat_period($clock)] ? $flat_period($clock) : {no} }]\
      ns, not at the $mode mode's $period($clock) ns"
  }
}
if { [array size flat] == 0 } {
  stop "$::env(FLAT_FACTS) holds no port slacks"
}

# FLAT SESSION
# The facts list only the worst path of each endpoint and the clock arrival at flops and latches.
# tests/check_abstract_flat.tcl timed the same routed block with the sign-off's parasitics and
# constraints, and gives every port's worst slack over all its paths, every reset path's endpoint
# and the clock arrival at every clock pin of a timing check, clock gates and macros too. Its rows
# stand only where they agree with the facts: each arrival that the facts give within 1 ps (of the
# rising or, for a latch that opens on the falling edge, the falling edge), each listed reset
# path's slack within 1 ps, and no port's slack above the worst that the facts list for it.
set session_rows {port 4 arrival 4 release 5}
set session [open $::env(FLAT_SESSION)]
set line_number 0
while { [gets $session line] >= 0 } {
  incr line_number
  if { [string match "#*" $line] } {
    continue
  }
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if { ![dict exists $session_rows $kind] || [llength $fields] != [dict get $session_rows $kind]
       || ![string is double -strict [lindex $fields end]] } {
    stop "$::env(FLAT_SESSION) line $line_number is not a row of the flat session: $line"
  }
  switch $kind {
    port {
      lassign $fields - side port slack
      set own($side,$port) $slack
    }
    arrival {
      lassign $fields - pin rise fall
      if { ![string is double -strict $rise] } {
        stop "$::env(FLAT_SESSION) line $line_number is not a row of the flat session: $line"
      }
      set own_arrival($pin) [list $rise $fall]
      set cell [string range $pin 0 [expr { [string last / $pin] - 1 }]]
      lappend own_cell_arrival($cell) $rise
    }
    release {
      lassign $fields - port endpoint clock slack
      lappend own_release $fields
      set own_release_slack($port,$endpoint) $slack
    }
  }
}
close $session
if { [array size own] == 0 || [array size own_arrival] == 0 || ![info exists own_release] } {
  stop "$::env(FLAT_SESSION) lacks port slacks, clock arrivals or reset paths"
}

set apart {}
set compared 0
foreach pin [array names sink_pin] {
  incr compared
  if { ![info exists own_arrival($pin)] || ([lindex [lsort -real [lmap edge $own_arrival($pin) { expr { abs($edge - $sink_pin($pin)) } }]] 0] > 1e-3) } {
    lappend apart $pin
  }
}
result flat.arrivals [expr { $compared > 0 && [llength $apart] == 0 }] \
  "$compared clock arrivals of the facts, [llength $apart] missing from the session or over 1 ps from it[sample $apart]"
set apart {}
set compared 0
foreach row $release_rows {
  lassign $row port slack endpoint
  incr compared
  if { ![info exists own_release_slack($port,$endpoint)] || abs($own_release_slack($port,$endpoint) - $slack) > 1e-3 } {
    lappend apart "$port to $endpoint"
  }
}
result flat.resets [expr { $compared > 0 && [llength $apart] == 0 }] \
  "$compared reset paths of the facts, [llength $apart] missing from the session or over 1 ps from it[sample $apart]"
set apart {}
set compared 0
foreach key [array names flat] {
  incr compared
  if { ![info exists own($key)] || $own($key) > $flat($key) + 1e-3 } {
    lappend apart [string map {, " "} $key]
  }
}
result flat.ports [expr { $compared > 0 && [llength $apart] == 0 }] \
  "$compared port figures of the facts, [llength $apart] missing from the session or above the facts' by over 1 ps[sample $apart]"

# RESET RELEASE IN THE FLAT RUN
# The flat run ignores the clock latency on the resets' bound, and the model's setup arc holds
# the path less the capture clock's insertion. Each flat path is therefore taken as the bound
# less its slack and less the rising edge's clock arrival at its cell, and the worst of a reset and
# clock is compared with the model's. A path whose cell has no clock arrival, or more than one,
# fails the check, since its figure cannot be taken. A path that ends at a pin with no timing
# check and so no capture clock, such as an antenna diode or a mux input that case analysis
# blocks, is bounded by the flat run alone and has no arc in a model: those are counted and named.
foreach port $resets {
  if { ![info exists release_bound($port)] || ![string is double -strict $release_bound($port)] } {
    stop "$::env(FLAT_FACTS) gives no set_max_delay -ignore_clock_latency from $port"
  }
  set no_arrival($port) {}
}
if { ![info exists release_rows] || [array size sink] == 0 } {
  stop "$::env(FLAT_FACTS) holds no reset paths or no clock arrivals at the registers"
}
foreach row $own_release {
  lassign $row - port endpoint clock slack
  set cell [string range $endpoint 0 [expr { [string last / $endpoint] - 1 }]]
  if { $port ni $resets } {
    continue
  }
  if { $clock eq "none" } {
    lappend unclocked_ends($port) $endpoint
    continue
  }
  if { ![info exists own_cell_arrival($cell)] || [llength [lsort -unique $own_cell_arrival($cell)]] != 1 } {
    lappend no_arrival($port) $endpoint
    continue
  }
  set arrival [lindex $own_cell_arrival($cell) 0]
  set figure [expr { $release_bound($port) - $slack - $arrival }]
  if { ![info exists flat_release($port,$clock)] || $figure > [lindex $flat_release($port,$clock) 0] } {
    set flat_release($port,$clock) [list $figure $endpoint]
  }
}
foreach port $resets {
  if { [info exists unclocked_ends($port)] } {
    puts "note: [llength $unclocked_ends($port)] paths from $port end at a pin without a capture clock[sample $unclocked_ends($port)]"
  }
  result reset.$port.arrivals [expr { [llength $no_arrival($port)] == 0 }] \
    "[llength $no_arrival($port)] paths from $port end at a cell without one clock arrival[sample $no_arrival($port)]"
}

# VIEWS
if { [catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(BLOCK_LIB)
} message] } {
  stop "cannot read the views: $message"
}
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  stop "$::env(BLOCK_LEF) has no macro $design"
}
if { [llength [get_lib_cells -quiet */$design]] != 1 } {
  stop "$::env(BLOCK_LIB) has no cell $design"
}
if { [llength [get_lib_cells -quiet */$driver]] != 1 } {
  stop "$::env(CELL_LIB) has no cell $driver"
}

# SCRATCH TOP
# Every signal pin of the abstract becomes a top port of the same name, so the only paths
# outside the block are the port drivers and loads.
set signals {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$mterm getName]
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    lappend bits($bus) $bit
  } else {
    lappend signals $name
  }
  set direction($name) [string tolower [$mterm getIoType]]
}
set top [open $work_dir/scratch_top.v w]
set ports [concat $signals [array names bits]]
puts $top "module scratch_top ([join $ports {, }]);"
foreach name $signals {
  puts $top "  $direction($name) $name;"
}
foreach bus [array names bits] {
  set high [tcl::mathfunc::max {*}$bits($bus)]
  set low [tcl::mathfunc::min {*}$bits($bus)]
  puts $top "  $direction(${bus}\[$low\]) \[$high:$low\] $bus;"
}
set connections [lmap name $ports { format ".%s(%s)" $name $name }]
puts $top "  $design $instance ([join $connections {, }]);"
puts $top "endmodule"
close $top
if { [catch {
  read_verilog $work_dir/scratch_top.v
  link_design scratch_top
} message] } {
  stop "cannot link the abstract in a scratch top: $message"
}

foreach {group spec} $groups {
  set members($group) {}
}
foreach name [array names direction] {
  set group [group_of $name]
  if { $group ne "" } {
    lappend members($group) $name
  }
}

# HAND-OFF SDC BUDGETS
# Every budgeted port of the block's own constraints carries the specification's figure, on
# the group's clock or, for a scan port, on either clock.
set wrong {}
set budgeted 0
set constraints [open $::env(BLOCK_SDC)]
while { [gets $constraints line] >= 0 } {
  if { ![regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\w+)\}\]\s+-(max|min).*\[get_ports \{(\S+)\}\]$} \
          $line -> kind value clock side port] } {
    continue
  }
  set group [group_of $port]
  if { $group eq "" } {
    continue
  }
  lassign [dict get $groups $group] - expected_clock expected_kind outside
  set expected [expr { $side eq "max" ? $outside : 0.0 }]
  set clock_right [expr { $expected_clock eq "chain" ? [info exists period($clock)] : $clock eq $expected_clock }]
  incr budgeted
  if { !$clock_right || $kind ne $expected_kind || abs($value - $expected) > 1e-4 } {
    lappend wrong "$port $kind $side $value on $clock"
  }
  if { $side eq "max" } {
    set port_clock($port) $clock
  }
}
close $constraints
set unbudgeted {}
foreach {group spec} $groups {
  foreach port $members($group) {
    if { ![info exists port_clock($port)] } {
      lappend unbudgeted $port
    }
  }
}
result sdc [expr { $budgeted > 0 && [llength $wrong] == 0 && [llength $unbudgeted] == 0 }] \
  "$budgeted port delays in [file tail $::env(BLOCK_SDC)], [llength $wrong] off the budget[sample $wrong],\
   [llength $unbudgeted] ports without one[sample $unbudgeted]"

# CONSTRAINTS
# The budgets count from the clock at the block's port registers. The flat run refers every port
# delay to the register nearest the mean arrival, at its late arrival in setup and its early
# arrival in hold, which the 5% derate puts at 1.05 and 0.95 of the mean.
set sdc [open $work_dir/scratch_top_${mode}_$corner.sdc w]
foreach clock {tx_clk ohp_clk} {
  puts $sdc "create_clock -name $clock -period $period($clock) \[get_ports $clock\]"
  puts $sdc "set_clock_uncertainty -setup $setup_uncertainty($clock) \[get_clocks $clock\]"
  puts $sdc "set_clock_uncertainty -hold $hold_uncertainty \[get_clocks $clock\]"
}
puts $sdc "set_propagated_clock \[all_clocks\]"
puts $sdc "set_case_analysis $test_controls \[get_ports test_mode\]"
puts $sdc "set_case_analysis $test_controls \[get_ports scan_en\]"
puts $sdc "set_driving_cell -lib_cell $driver \[all_inputs\]"
puts $sdc "set_load $load_pf \[all_outputs\]"

# The model's delay arcs carry no derate, so the block's delays are derated with the top's cells.
# Its setup and hold constraints carry the derate already (flow/views.tcl), and a cell-delay
# derate does not reach a constraint.
puts $sdc "set_timing_derate -early [expr { 1 - $derate }] -cell_delay"
puts $sdc "set_timing_derate -late [expr { 1 + $derate }] -cell_delay"

foreach {group spec} $groups {
  lassign $spec patterns clock kind outside
  set on_clock [dict create]
  if { $clock eq "chain" } {
    foreach port [lsort -dictionary $members($group)] {
      if { [info exists port_clock($port)] } {
        dict lappend on_clock $port_clock($port) $port
      }
    }
  } else {
    dict set on_clock $clock $patterns
  }
  dict for {clock ports} $on_clock {
    set late [expr { $reference($clock) * (1 + $derate) }]
    set early [expr { $reference($clock) * (1 - $derate) }]
    set objects "\[get_ports {[join $ports]}\]"
    if { $kind eq "input" } {
      puts $sdc "set_input_delay -clock $clock -max [expr { $outside + $late }] $objects"
      puts $sdc "set_input_delay -clock $clock -min $early $objects"
    } else {
      puts $sdc "set_output_delay -clock $clock -max [expr { $outside - $late }] $objects"
      puts $sdc "set_output_delay -clock $clock -min [expr { -$early }] $objects"
    }
  }
}

# Resets, bounded as in the flat run
foreach port $resets {
  puts $sdc "set_max_delay $release_bound($port) -ignore_clock_latency -from \[get_ports $port\]"
  puts $sdc "set_false_path -hold -from \[get_ports $port\]"
}
close $sdc
if { [catch { read_sdc $work_dir/scratch_top_${mode}_$corner.sdc } message] } {
  stop "cannot read the scratch top's constraints: $message"
}

# MODEL SLACKS
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    set pin [$end pin]
    set port [sta::get_full_name $pin]
    if { ![$pin is_top_level_port] } {
      set port [string range $port [string length $instance/] end]
    }
    set slack [expr { [$end slack] * 1e9 }]
    if { ![info exists model($side,$port)] || $slack < $model($side,$port) } {
      set model($side,$port) $slack
    }
  }
}

# COMPARISON
# The model comes from the same netlist, extraction and libraries as the flat run. What is left
# between them is the model's own approximation: tables over the output load alone, taken at one
# input slew, with the derate applied to whole arcs. On port paths of two or three cells that
# stays within a few ps, so 25 ps is allowed, about a quarter of a gate delay at slow.
# Each port's flat figure is its worst slack over all its paths, from the flat session, so it is
# exact in both directions for inputs as for outputs, and a model either side of it by more than
# the tolerance fails.
set tolerance_ps 25.0
puts [format "%-9s %-5s %6s %9s %9s %8s %8s %5s  %s" group check ports model flat "group d" "port d" over "worst port"]
foreach {group spec} $groups {
  set kind [lindex $spec 2]
  foreach side {max min} {
    set model_worst ""
    set flat_worst ""
    set port_difference ""
    set worst_port ""
    set over {}
    set unconstrained {}
    set compared 0
    foreach port $members($group) {
      if { ![info exists model($side,$port)] } {
        lappend unconstrained $port
        continue
      }
      set value $model($side,$port)
      if { $model_worst eq "" || $value < $model_worst } {
        set model_worst $value
      }
      if { ![info exists own($side,$port)] } {
        continue
      }
      incr compared
      if { $flat_worst eq "" || $own($side,$port) < $flat_worst } {
        set flat_worst $own($side,$port)
      }
      set difference [expr { ($value - $own($side,$port)) * 1000.0 }]
      set size [expr { abs($difference) }]
      if { $port_difference eq "" || $size > abs($port_difference) } {
        set port_difference $difference
        set worst_port $port
      }
      if { $size > $tolerance_ps } {
        lappend over $port
      }
    }
    set check [expr { $side eq "max" ? "setup" : "hold" }]
    if { $compared == 0 || [llength $unconstrained] } {
      puts [format "%-9s %-5s %6d %9s %9s" $group $check $compared - -]
      result $group.$check 0 "[llength $members($group)] ports, $compared compared with the flat run,\
        [llength $unconstrained] without a model path[sample $unconstrained]"
      continue
    }
    set group_difference [expr { ($model_worst - $flat_worst) * 1000.0 }]
    puts [format "%-9s %-5s %6d %9.3f %9.3f %+8.1f %+8.1f %5d  %s" $group $check $compared $model_worst $flat_worst \
            $group_difference $port_difference [llength $over] $worst_port]
    result $group.$check [expr { abs($group_difference) <= $tolerance_ps && [llength $over] == 0 }] \
      "[llength $members($group)] ports, $compared compared with the flat run, group worst apart by\
       [format %+.1f $group_difference] ps, [llength $over] ports over $tolerance_ps ps[sample $over]"
  }
}

# RESET RELEASE
# The model's figure is the bound less its slack at the block's pin and less the clock's mean
# arrival at the block's clock pin, which stands for the flat run's driver at the clock port. The
# flat run's register arrivals are taken without the derate, as the model's insertion is. Each
# figure is held to the flat one within the ports' 25 ps, in both directions, since a model that
# is too tight is as wrong as one that is too loose: the other mode's model is nanoseconds away.
# The path ends are read before any other timing query, which would free them.
set release_ends {}
foreach port $resets {
  foreach end [sta::find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1000] {
    set clock [$end target_clk]
    if { $clock ne "NULL" } {
      lappend release_ends [list $port [get_name $clock] [expr { [$end slack] * 1e9 }]]
    }
  }
}
foreach clock {tx_clk ohp_clk} {
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set pin [get_pins $instance/$source]
  set clock_arrival($clock) [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }]
}
foreach row $release_ends {
  lassign $row port clock slack
  set figure [expr { $release_bound($port) - $slack - $clock_arrival($clock) }]
  if { ![info exists model_release($port,$clock)] || $figure > $model_release($port,$clock) } {
    set model_release($port,$clock) $figure
  }
}
puts [format "%-9s %-7s %9s %9s %8s  %s" reset clock model flat "d (ps)" "flat endpoint"]
foreach port $resets {
  foreach clock {tx_clk ohp_clk} {
    set name reset.$port.$clock
    if { ![info exists flat_release($port,$clock)] || ![info exists model_release($port,$clock)] } {
      puts [format "%-9s %-7s %9s %9s" $port $clock \
              [expr { [info exists model_release($port,$clock)] ? [format %.3f $model_release($port,$clock)] : "-" }] \
              [expr { [info exists flat_release($port,$clock)] ? [format %.3f [lindex $flat_release($port,$clock) 0]] : "-" }]]
      result $name 0 "[expr { [info exists model_release($port,$clock)] ? {no flat path} : {no model arc} }] from $port to $clock"
      continue
    }
    lassign $flat_release($port,$clock) flat_figure endpoint
    set difference [expr { ($model_release($port,$clock) - $flat_figure) * 1000.0 }]
    puts [format "%-9s %-7s %9.3f %9.3f %+8.1f  %s" $port $clock $model_release($port,$clock) $flat_figure $difference $endpoint]
    result $name [expr { $difference >= -$tolerance_ps && $difference <= $tolerance_ps }] \
      "release [format %.3f $model_release($port,$clock)] ns in the model, [format %.3f $flat_figure] ns in the flat run,\
       apart by [format %+.1f $difference] ps"
  }
}

if { $failures } {
  puts "ABSTRACT FAIL ($failures)"
  exit 1
}
puts "ABSTRACT PASS"
exit 0
