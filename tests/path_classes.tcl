# SETTINGS
set root [file normalize [file join [file dirname [info script]] ..]]

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "path classes: FAIL: $message"
  exit 1
}

set odb_file [env_or PATHS_ODB ""]
set sdc_file [env_or PATHS_SDC ""]
set spef_file [env_or PATHS_SPEF ""]
set corner [env_or PATHS_CORNER slow]
set platform_dir [env_or PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_dir [file join [env_or PDK_ROOT /opt/pdks] ihp-sg13g2 libs.ref sg13g2_sram lib]

foreach {label file} [list database $odb_file constraints $sdc_file] {
  if { $file == "" || ![file exists $file] } {
    fail "no $label ('$file')"
  }
}
if { $spef_file != "" && ![file exists $spef_file] } {
  fail "no parasitics ('$spef_file')"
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

# DATABASE, LIBRARIES AND CONSTRAINTS
read_db $odb_file
read_liberty [file join $platform_dir lib sg13g2_stdcell_${cell_suffix}.lib]
source [file join $root flow bands.tcl]
set sram_lib [file join $sram_dir ${::txf_sram_master}_${sram_suffix}.lib]
if { ![file exists $sram_lib] } {
  fail "no $corner view of $::txf_sram_master ($sram_lib)"
}
read_liberty $sram_lib
read_sdc $sdc_file

# The flow leaves the scan enable free, so that shift paths get hold repair. Sign-off holds it
# off in the functional mode, and so does this report, so that no class picks up a shift path.
set_case_analysis 0 [get_ports scan_en]

# PARASITICS
# Without a SPEF of the corner the placement estimate stands in, as in the flow before routing.
if { $spef_file != "" } {
  read_spef $spef_file
  set parasitics "spef $spef_file"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
suppress_message STA 1010

# CELL GROUPS
# Cells by name, with the backslashes of the database names removed.
set all_cells {}
foreach cell [get_cells *] {
  lappend all_cells [list [string map {\\ {}} [get_full_name $cell]] $cell]
}
array set is_register {}
foreach cell [all_registers -cells] {
  set is_register([get_full_name $cell]) 1
}
array set tx_register {}
foreach cell [all_registers -clock tx_clk -cells] {
  set tx_register([get_full_name $cell]) 1
}

proc cells_matching { pattern { kind any } } {
  set found {}
  foreach entry $::all_cells {
    lassign $entry name cell
    if { ![regexp -- $pattern $name] } {
      continue
    }
    set full [get_full_name $cell]
    if { ($kind == "register" && ![info exists ::is_register($full)]) ||
         ($kind == "tx_register" && ![info exists ::tx_register($full)]) } {
      continue
    }
    lappend found $cell
  }
  return $found
}

# Bands by height: band b runs from the foot of its strip to the top of its macro row.
set geometry [txf_bands]
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]

proc band_of { cell } {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
  set index 0
  foreach band [dict get $::geometry bands] {
    if { $y >= [dict get $band band_y0] && $y <= [dict get $band band_y1] } {
      return $index
    }
    incr index
  }
  return -1
}

# Endpoints are the data pins of a cell list. The scan data and enable pins of the kit's scan
# flops and clock gates are left out, since their checks belong to the shift mode.
proc data_pins { cells } {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if { ![get_property $pin is_register_clock] &&
         [lsearch -exact {CLK SCD SCE} [get_property $pin lib_pin_name]] < 0 } {
      lappend pins $pin
    }
  }
  return $pins
}

proc in_band { cells band } {
  set found {}
  foreach cell $cells {
    if { [band_of $cell] == $band } {
      lappend found $cell
    }
  }
  return $found
}

# PATH FIGURES
# Repeaters are the buffers and inverters on the data path, with their delay. The wire share is
# the net delay over the whole data path, launch arc included, from the launch clock pin or the
# input port. Before routing the estimate puts most of a long net's delay into its driver, so
# the share is small there and the repeater delay tells more.
# A pin arrival query starts a new search, which frees the path objects, so everything is read
# from the path before the launch clock pin is asked.
array set repeater_kind {}
proc is_repeater { cell } {
  set master [get_property $cell ref_name]
  if { ![info exists ::repeater_kind($master)] } {
    set lib_cell [get_lib_cells -quiet */$master]
    set ::repeater_kind($master) [expr { [llength $lib_cell] &&
      ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) }]
  }
  return $::repeater_kind($master)
}

proc drives_net { pin } {
  if { [get_property $pin is_port] } {
    return [expr { [get_property $pin direction] == "input" }]
  }
  return [expr { [get_property $pin direction] == "output" }]
}

proc path_figures { path_end check } {
  set slack [get_property $path_end slack]
  set launch_clock [get_property $path_end startpoint_clock]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set path [$path_end path]
  set arrival [expr { [$path arrival] * 1e9 }]
  set start [[$path start_path] pin]
  set start_arrival [expr { [[$path start_path] arrival] * 1e9 }]
  set forward [lreverse [$path pins]]
  set points [lmap point [get_property $path_end points] {
    list [get_property $point pin] [get_property $point arrival]
  }]

  # An ideal clock pin's own arrival is the wire delay of the unbuilt clock net, while the path
  # takes it at the clock edge, since these constraints set no ideal latency.
  set at [lsearch -exact $forward $start]
  if { [get_property $start is_port] || $at < 1 } {
    set launch $start_arrival
  } elseif { $launch_clock != "" && ![get_property $launch_clock is_propagated] } {
    set launch 0.0
  } else {
    set edge [expr { $check == "setup" ? "arrival_max_rise" : "arrival_min_rise" }]
    set launch [get_property [lindex $forward [expr { $at - 1 }]] $edge]
  }
  set delay [expr { $arrival - $launch }]

  set repeaters 0
  set repeater_delay 0.0
  set wire 0.0
  set previous ""
  foreach point $points {
    lassign $point pin point_arrival
    if { [drives_net $pin] } {
      if { $previous != "" && ![get_property $pin is_port] && [is_repeater [get_cells -of_objects $pin]] } {
        incr repeaters
        set repeater_delay [expr { $repeater_delay + $point_arrival - $previous }]
      }
    } elseif { $previous != "" } {
      set wire [expr { $wire + $point_arrival - $previous }]
    }
    set previous $point_arrival
  }
  set share [expr { $delay > 0 ? 100.0 * $wire / $delay : 0.0 }]
  return [list $slack $delay $repeaters $repeater_delay $share $startpoint $endpoint]
}

# CLASSES
# Each class keeps the worst path of its own kind: a setup or hold check, or for a crossing a
# path under its set_max_delay bound, whose slack the timer takes against that bound with the
# clock latency left out. A class that matches no path is an error.
set errors {}
set rows {}

proc class_line { name check kind arguments } {
  set delay_type [expr { $check == "setup" ? "max" : "min" }]
  set worst ""
  foreach path_end [find_timing_paths {*}$arguments -path_delay $delay_type \
                      -group_path_count 16 -endpoint_path_count 1] {
    if { [$path_end is_unconstrained] } {
      continue
    }
    if { $kind == "crossing" } {
      set wanted [$path_end is_path_delay]
    } else {
      set role [$path_end check_role]
      set wanted [expr { ![$path_end is_path_delay] && ($role == $check || $role == "output $check") }]
    }
    if { !$wanted } {
      continue
    }
    if { $worst == "" || [get_property $path_end slack] < [get_property $worst slack] } {
      set worst $path_end
    }
  }
  if { $worst == "" } {
    lappend ::errors "$name $check: no path"
    lappend ::rows [format "%-30s %-5s %s" $name $check "no path"]
    return
  }
  lassign [path_figures $worst $check] slack delay repeaters repeater_delay share startpoint endpoint
  lappend ::rows [format "%-30s %-5s %+7.3f %6.3f %9d %11.3f %4.0f%%  %s -> %s" $name $check \
    $slack $delay $repeaters $repeater_delay $share $startpoint $endpoint]
}

# Every class is asked with at least one object at each end it names.
proc class { name checks kind args } {
  foreach {option objects} $args {
    if { ![llength $objects] } {
      lappend ::errors "$name: nothing matches its $option list"
      lappend ::rows [format "%-30s %-5s %s" $name - "nothing at $option"]
      return
    }
  }
  foreach check $checks {
    class_line $name $check $kind $args
  }
}

# Command FIFO read into the decoder
set fifo_read [cells_matching {^u_cmd_fifo\.} tx_register]
class command_read {setup hold} register -from $fifo_read -to [data_pins [cells_matching {^u_cmd\.} register]]

# Control fence out to strips 0 and 2
set control [cells_matching {^u_(?:template_ctl|cmd|regs|frame_timer)\.} tx_register]
set write_data [cells_matching {^u_template_mem\.g_slice\[\d+\]\.write_word} register]
set slice_control [concat [cells_matching {^u_template_mem\.(?:address|enable|write|read)_q} register] \
  [cells_matching {^u_template_mem\.g_slice\[\d+\]\.u_write_gate\.}]]
set inserter [cells_matching {^u_inserter\.} register]
foreach band {0 2} {
  class template_write_data_band$band {setup hold} register \
    -from $control -to [data_pins [in_band $write_data $band]]
  class slice_address_enable_band$band {setup hold} register \
    -from $control -to [data_pins [in_band $slice_control $band]]
  class inserter_select_mask_band$band {setup hold} register \
    -from $control -to [data_pins [in_band $inserter $band]]
}

# Overhead port budgets
set port_inputs [get_ports -quiet -filter "direction == input" {ohp_in_* ohp_rd_*}]
set port_outputs [get_ports -quiet -filter "direction == output" {ohp_in_* ohp_rd_*}]
class port_input {setup hold} register -from $port_inputs
class port_output {setup hold} register -to $port_outputs

# Clock-domain crossings
foreach {side fifo} {command u_cmd_fifo response u_resp_fifo} {
  class crossing_${side}_pointer setup crossing \
    -from [cells_matching "^${fifo}\\.(?:wr|rd)_code" register] \
    -to [cells_matching "^${fifo}\\.u_(?:write|read)_code_sync\\.stage_first" register]
  class crossing_${side}_word setup crossing -from [cells_matching "^${fifo}\\.storage" register]
}
class crossing_reset setup crossing -from [get_ports -quiet {tx_rst_n ohp_rst_n}]

# SRAM reads, and the input registers into each band's macros
set macros [get_cells -quiet -filter "ref_name == $::txf_sram_master" *]
if { [llength $macros] != 6 } {
  fail "[llength $macros] macros of $::txf_sram_master, six expected"
}
foreach name [lsort [lmap macro $macros { get_full_name $macro }]] {
  if { ![regexp {u_slice_(\d+)$} $name -> slice] } {
    fail "macro $name is not named as a template slice"
  }
  class sram_read_slice$slice setup register -from [get_pins -filter "is_register_clock == 1" $name/*]
}
foreach band {0 1 2} {
  class sram_input_band$band {setup hold} register -to [data_pins [in_band $macros $band]]
}

# TABLE
puts "path classes at $corner: [file tail $odb_file], [file tail $sdc_file], $parasitics"
puts [format "%-30s %-5s %7s %6s %9s %11s %5s  %s" class check slack delay repeaters repeater_ns wire \
  "startpoint -> endpoint"]
foreach row $rows {
  puts $row
}
puts "crossings are timed against their set_max_delay bound, without clock latency"
if { [llength $errors] } {
  fail [join $errors "; "]
}
