# Usage: openroad -no_init -exit flow/outline.tcl
#   SYNTH_ODB=<run>/1_synth.odb   size from a synthesized netlist (else the plan's cell area)
#   REMOVE_ABC_BUFFERS=1          leave out the synthesis buffers that the floorplan removes
#   OUTLINE_MK=<file>             output (default flow/outline.mk)

set script_dir [file dirname [file normalize [info script]]]
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_count 6
set utilization 0.52
set aspect 1.3
set margin_x 15.36 ;# 32 sites, room for the pins
set margin_y 15.12 ;# 4 rows
set plan_cell_area 1.0e6

# LOAD
if { [info exists ::env(SYNTH_ODB)] } {
  read_db $::env(SYNTH_ODB)
  set source [file tail $::env(SYNTH_ODB)]
} else {
  set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $lef_dir/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell.lef
  read_lef $lef_dir/$sram_master.lef
  set source "the planned cell area"
}

set db [ord::get_db]
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]

proc master_area { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "master $name not found"
  }
  set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  return [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
}

set site ""
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if { [$candidate getName] == "CoreSite" } {
      set site $candidate
    }
  }
}
set site_w [expr { [$site getWidth] / $dbu }]
set row_h [expr { [$site getHeight] / $dbu }]
set macro_area [expr { $macro_count * [master_area $sram_master] }]

# CELL AREA AS PLACED
if { [info exists ::env(SYNTH_ODB)] } {
  set remove_buffers [expr { [info exists ::env(REMOVE_ABC_BUFFERS)] && $::env(REMOVE_ABC_BUFFERS) }]
  set synth_area 0.0
  set scan_area 0.0
  set tie_loads 0
  set tie_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master getType] == "BLOCK" } {
      continue
    }
    if { $remove_buffers && [regexp {^sg13g2_buf_} $name] } {
      continue
    }
    set area [master_area $name]
    set synth_area [expr { $synth_area + $area }]

    # Scan twin of a flop: sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1
    if { [regexp {^sg13g2_(df\w+)$} $name -> base] && [$db findMaster sg13g2_s$base] != "NULL" } {
      set scan_area [expr { $scan_area + [master_area sg13g2_s$base] - $area }]
    }

    # The floorplan gives each tied pin a tie cell of its own
    if { [regexp {^sg13g2_tie(hi|lo)$} $name] } {
      incr tie_cells
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] && $net != "NULL" } {
          incr tie_loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
        }
      }
    }
  }
  set tie_area [expr { ($tie_loads - $tie_cells) * [master_area sg13g2_tiehi] }]

  # Hold cells on the SRAM inputs and repeaters on the strip buses, as planned
  set repair_area [expr { 1000 * [master_area sg13g2_dlygate4sd3_1] + 1200 * [master_area sg13g2_buf_4] }]
  set cell_area [expr { $synth_area + $scan_area + $tie_area + $repair_area }]
  puts [format "synthesis %.0f um2, scan +%.0f, ties +%.0f, hold and repeaters +%.0f" \
    $synth_area $scan_area $tie_area $repair_area]
} else {
  set cell_area $plan_cell_area
}

# OUTLINE SEARCH
# The die, not the core, is held to the aspect ratio, so the pin margin counts in it.
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set core_h_guess [expr { sqrt($core_target / $aspect) }]
set best ""
set best_score 1e9
set rows_guess [expr { int(round($core_h_guess / $row_h)) }]
for { set rows [expr { $rows_guess - 20 }] } { $rows <= $rows_guess + 20 } { incr rows } {
  set core_h [expr { $rows * $row_h }]
  set die_h [expr { $core_h + 2 * $margin_y }]
  set sites_guess [expr { int(round(($aspect * $die_h - 2 * $margin_x) / $site_w)) }]
  for { set sites [expr { $sites_guess - 40 }] } { $sites <= $sites_guess + 40 } { incr sites } {
    set core_w [expr { $sites * $site_w }]
    set die_w [expr { $core_w + 2 * $margin_x }]
    set util [expr { ($cell_area + $macro_area) / ($core_w * $core_h) }]
    set score [expr { abs($die_w / $die_h - $aspect) / $aspect + abs($util - $utilization) / $utilization }]
    if { $score < $best_score } {
      set best_score $score
      set best [list $core_w $core_h $die_w $die_h $util]
    }
  }
}
lassign $best core_w core_h die_w die_h util

set macro_h [expr { [master_area $sram_master] / ([[$db findMaster $sram_master] getWidth] / $dbu) }]
set macro_w [expr { [[$db findMaster $sram_master] getWidth] / $dbu }]
set strip [expr { ($core_h - 3 * $macro_h) / 3.0 }]
set main_w [expr { $core_w - 2 * $macro_w - 20.0 }]

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h]
puts [format "utilization %.2f%%, die aspect %.4f, strips %.1f um, main region %.1f um wide" \
  [expr { 100 * $util }] [expr { $die_w / $die_h }] $strip $main_w]

# WRITE
if { [info exists ::env(OUTLINE_MK)] } {
  set out_file $::env(OUTLINE_MK)
} else {
  set out_file $script_dir/outline.mk
}
set out [open $out_file w]
puts $out "# Generated by flow/outline.tcl from $source; frozen at RTL freeze"
puts $out [format "# cells %.0f um2 and macros %.0f um2 at %.2f%% of the core" \
  $cell_area $macro_area [expr { 100 * $util }]]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_w $die_h]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" \
  $margin_x $margin_y [expr { $margin_x + $core_w }] [expr { $margin_y + $core_h }]]
close $out
puts "wrote $out_file"
