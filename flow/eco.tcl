# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_mode [expr { [info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func" }]
load_design $::env(ECO_IN).odb [expr { $::eco_mode eq "shift" ? "5_4_shift.sdc" : "5_route.sdc" }]
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $flow_dir/global_route.tcl
source $flow_dir/limits.tcl

# EXTRACTED PARASITICS
# The extraction of the routed block comes from its own session (flow/eco_extract.tcl), scaled to
# each corner. Nets that this stage makes are timed with no wire.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}

# STATE BEFORE REPAIR
# Each cell's master and place, and each net's pins, so that only what the repairs change is
# routed again.
proc net_pins { net } {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# REPAIR
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

# CLOCK PORT BUFFERS
# A clock port whose first cell lies far from its pin leaves a long wire across the block's
# edge, which the top's driver drives and the timing model gives only as a lumped pin
# capacitance: with the ohp_clk pin 870 um from its first buffer, every ohp_clk arc of the
# models read 20 to 31 ps later than the flat sign-off. Such a port gets a buffer at its pin, as
# tx_clk has one, and the wire then lies behind it, inside the block. The functional pass adds
# it, and the shift pass starts from that result.
proc buffer_clock_ports { block } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set added {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      set net [$bterm getNet]
      set loads [$net getITerms]
      set pin [$bterm getBBox]
      set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      set far 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        if { abs($x - $pin_x) + abs($y - $pin_y) > 50 * $dbu } {
          set far 1
        }
      }
      if { !$far } {
        continue
      }
      set name [$bterm getName]
      set x [expr { min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
      set y [expr { min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name ${name}_pin_buffer -net_name ${name}_pin
      set driven [[lindex [$net getITerms] 0] getInst]
      $driven rename ${name}_pin_buffer
      [[$driven findITerm X] getNet] rename ${name}_pin
      lappend added $name
    }
  }
  puts "eco: clock ports buffered at their pins: [expr { [llength $added] ? [join $added] : "none" }]"
}
if { $::eco_mode eq "func" } {
  buffer_clock_ports $block
}

# SLEW AND CAPACITANCE
# Every pin within the margin of its limit is mended on its extracted wires (flow/limits.tcl).
# A resized flop would move its clock pin, and the clock wire rerouted to it took hold at the
# B2 accumulators from +0.05 to -0.044 ns on the trial of this stage, so flops are buffered.
set changes [mend_limits $::eco_limit_margin eco_limit 1]
puts "eco: $changes cells changed or added for the limits"

# TIMING
# The repairs aim at the block's margins, +0.55 ns of setup at slow and +0.075 ns of hold at fast,
# on the scaled extraction that sign-off also reads. On release 2.0 this stage read the same
# setup slack as sign-off and a hold slack 3 ps better, so each aim gets 10 ps more. The hold
# repair comes after the other changes, so that its margin holds on the changed cells.
# The setup repair only resizes. A pin swap or a new buffer is timed on wires that the extraction
# no longer describes: on the first 2.1 trial six swaps read +0.571 ns here and +0.426 ns once
# routed and extracted again.
# The shift pass runs after the functional one on its routed and extracted result, with the shift
# mode's constraints, where the resets bypass their synchronizers in test mode. The specification
# gives the shift mode no setup margin, but on a copy of the first 2.1 release block an aim of
# +0.05 ns read +0.162 ns here and +0.024 ns at sign-off, so it aims at +0.2 ns.
# The shift pass repairs hold only under the aim itself. Its every change costs another route, and
# on the first block whose tx_clk logic resets on an edge two hold buffers for +0.076 ns left two of
# the tree's trunk nets open in that route (DRT-0206).
set ::eco_setup_margin [expr { $::eco_mode eq "shift" ? 0.2 : 0.56 }]
set ::eco_hold_margin [expr { $::eco_mode eq "shift" ? 0.075 : 0.085 }]
set setup_moves {-sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 {*}$setup_moves -verbose

repair_timing -hold -hold_margin $::eco_hold_margin -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# PLACEMENT
# Only new and resized cells may move. The others are locked around the legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed, or when one of its cells is new, resized or moved.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
       || [dict get $places $name] ne [$inst getLocation] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net] } {
    dict set changed $name $net
  }
}
set rerouted 0
dict for {name net} $changed {
  if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [dict size $changed] nets changed, $rerouted routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# CLOCK NETS
# A resized flop moves its clock pin, so its clock net is routed again, and it must keep the
# tree's wire rule.
dict for {name net} $changed {
  set rule [$net getNonDefaultRule]
  if { [$net getSigType] eq "CLOCK" || $rule ne "NULL" } {
    puts "eco: clock net $name routed again, wire rule [expr { $rule eq "NULL" ? "none" : [$rule getName] }]"
  }
}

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
# The router rips up and routes again every net with a non-default rule, wherever it lies, and
# on the first 2.1 trial it left 13 of the tree's trunk nets open. The trunk nets keep their
# wires and lose the rule for the route, and get it back after it.
set trunk_rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && ![dict exists $changed [$net getName]] } {
    dict set trunk_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: [dict size $trunk_rules] nets keep their wires and their rule through the route"

# The router can still cut a held net while it mends its neighbours: on the first block whose
# tx_clk logic resets on an edge it left two trunk nets open, with no message. Each held net's
# wire is compared with its state before the route, and one that changed is routed again in a
# route of its own, without its rule, since the neighbours already stand at the LEF's spacing
# (routed with the rule, those two nets broke it 21 times at sign-off). The router writes every
# wire back without its rule entries (opcode 11), so those are left out of the comparison.
proc wire_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while { [set opcode [$decoder next]] != 12 } {
    if { $opcode == 11 } {
      continue
    }
    catch { $decoder getPoint } point
    lappend shapes $opcode $point
  }
  return $shapes
}
set held_shapes [dict create]
dict for {name rule} $trunk_rules {
  dict set held_shapes $name [wire_shapes [$block findNet $name]]
}
proc route_eco {} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
  detailed_route {*}$route_args
  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$route_args
  }
}
if { $rerouted > 0 } {
  route_eco
  for { set round 0 } { $round < 2 } { incr round } {
    set cut {}
    dict for {name rule} $trunk_rules {
      if { [wire_shapes [$block findNet $name]] ne [dict get $held_shapes $name] } {
        lappend cut $name
      }
    }
    puts "eco: [llength $cut] held nets changed by the route: $cut"
    if { [llength $cut] == 0 } {
      break
    }
    global_route -start_incremental
    foreach name $cut {
      set net [$block findNet $name]
      dict unset trunk_rules $name
      dict unset held_shapes $name
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_eco
  }
  if { [llength $cut] > 0 } {
    error "eco: held nets still changed by the route: $cut"
  }
}
dict for {name rule} $trunk_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed -verbose] } {
  error "eco: nets are left unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
if { $::eco_mode eq "func" } {
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}
close [open $::env(RESULTS_DIR)/$::env(ECO_OUT).done w]
