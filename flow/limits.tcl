# ECO MARGIN
# The repair on the routed block reads the same extraction as sign-off, and routes again only the
# nets of the cells that it changes, so its margin covers just their new wires.
set ::eco_limit_margin 0.10

# SLEW AND CAPACITANCE WITH A MARGIN
# Lists each pin whose slew or load is above its limit less the margin (a fraction), at each
# corner, as {scene check pin value limit}. The report is sorted by slack, so it must reach a
# slack above the margin of the largest limit, or some pins over the margin would be missed.
proc limit_pins { margin } {
  set count 5000
  set over {}
  foreach scene_name [sta::scenes] {
    set report [file join $::env(REPORTS_DIR) limits_$scene_name.rpt]
    sta::redirect_file_begin $report
    report_check_types -max_slew -max_capacitance -max_count $count -digits 4 -scenes $scene_name
    sta::redirect_file_end
    set stream [open $report]
    set check ""
    foreach line [split [read $stream] "\n"] {
      if { [regexp {^max (slew|capacitance)$} $line -> check] } {
        set lines($check) 0
        set last($check) {0 0}
        continue
      }
      if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack] } {
        continue
      }
      if { $check eq "" } {
        error "limits: line before a section in $report: $line"
      }
      incr lines($check)
      set last($check) [list $slack $limit]
      if { $value > $limit * (1.0 - $margin) } {
        lappend over [list $scene_name $check $pin $value $limit]
      }
    }
    close $stream
    foreach check {slew capacitance} {
      if { ![info exists lines($check)] } {
        error "limits: no max $check section in $report"
      }
      if { $lines($check) == $count && [lindex $last($check) 0] < $margin * [lindex $last($check) 1] } {
        error "limits: the $count pins of $report end inside the margin"
      }
    }
    array unset lines
    array unset last
  }
  return $over
}

# MENDING BY DRIVER
# The driver of each pin over its limit less the margin is upsized one step at a time and timed
# again on its own wires. A macro input at the end of a long wire gets a buffer beside it, whose
# input takes the slow edge that the macro pin cannot. A macro output, or a driver that no size
# mends, gets a buffer beside the driver. On a routed block a clocked driver is buffered and
# never resized, so that no clock wire is routed again. Returns the number of cells changed or
# added.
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

proc over_limit { margin pin_names } {
  foreach entry [limit_pins $margin] {
    if { [lindex $entry 2] in $pin_names } {
      return 1
    }
  }
  return 0
}

proc mend_limits { margin prefix keep_clock } {
  set changes 0
  set worst [dict create]
  foreach entry [limit_pins $margin] {
    set name [lindex $entry 2]
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      puts "limits: $name is a port, left as it is"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && ![dict exists $worst [get_full_name $net]] } {
      dict set worst [get_full_name $net] $name
    }
  }
  dict for {net_name name} $worst {
    set pin [get_pins $name]
    set net [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] eq "CLOCK" } {
      puts "limits: $name is on a clock net, left as it is"
      continue
    }
    set net_pins [lmap item [get_pins -of_objects $net] { get_full_name $item }]
    set location [[sta::sta_to_db_pin $pin] getBBox]
    set pin_x [expr { [$location xCenter] / 1000.0 }]
    set pin_y [expr { [$location yMin] / 1000.0 - 5.0 }]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [get_property $pin direction] eq "input" && [[$inst getMaster] isBlock] } {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list $pin_x $pin_y] \
        -buffer_name ${prefix}_buffer_$changes -net_name ${prefix}_net_$changes
      puts "limits: buffered macro input $name"
      incr changes
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      puts "limits: $name has no single driver, left as it is"
      continue
    }
    set driver_inst [[sta::sta_to_db_pin $driver] getInst]
    if { [$driver_inst isDoNotTouch] } {
      puts "limits: [get_full_name $driver] is held, left as it is"
      continue
    }
    if { [[$driver_inst getMaster] isBlock] } {
      set location [[sta::sta_to_db_pin $driver] getBBox]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
        -location [list [expr { [$location xCenter] / 1000.0 }] [expr { [$location yMin] / 1000.0 - 5.0 }]] \
        -buffer_name ${prefix}_buffer_$changes -net_name ${prefix}_net_$changes
      puts "limits: buffered macro output [get_full_name $driver]"
      incr changes
      continue
    }
    set sizes [stronger_cells [[$driver_inst getMaster] getName]]
    if { $keep_clock } {
      foreach iterm [$driver_inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
          set sizes {}
        }
      }
    }
    set fixed 0
    foreach cell $sizes {
      replace_cell [$driver_inst getName] $cell
      puts "limits: [$driver_inst getName] to $cell"
      incr changes
      if { ![over_limit $margin $net_pins] } {
        set fixed 1
        break
      }
    }
    if { !$fixed } {
      set location [$driver_inst getLocation]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
        -location [list [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]] \
        -buffer_name ${prefix}_buffer_$changes -net_name ${prefix}_net_$changes
      puts "limits: buffered [get_full_name $driver]"
      incr changes
    }
  }
  return $changes
}
