# ROUTING SESSION
# Reads the DEF in which every net of release 1.1 but the changed ones is a special net
# (eco/hold_nets.py), so that the router sees their wires as fixed shapes.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

set planned [dict create]
set names [open $::env(AIS_DIR)/ais_route.txt]
foreach name [split [string trim [read $names]] "\n"] {
  dict set planned $name 1
}
close $names

set to_route 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    if { ![dict exists $planned [$net getName]] } {
      error "route_ais: regular net [$net getName] is not in the patch"
    }
    incr to_route
  }
}
if { $to_route != [dict size $planned] } {
  error "route_ais: $to_route regular nets, [dict size $planned] planned"
}
puts "route_ais: $to_route nets to route"

# LAYERS
# Metal5 and above carry the power grid, and the new wires keep below it so that those masks
# stay as they are.
set_routing_layers -signal Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
global_route -congestion_report_file $::env(AIS_DIR)/congestion.rpt

# A trial may end the router early through AIS_DRT_END_ITER. The release run never sets it.
detailed_route -output_drc $::env(AIS_DIR)/route_drc.rpt -or_seed 7 -verbose 1 \
  {*}[expr { [info exists ::env(AIS_DRT_END_ITER)] ? "-droute_end_iter $::env(AIS_DRT_END_ITER)" : "" }]
check_antennas -report_file $::env(AIS_DIR)/antennas.log
if { ![design_is_routed -verbose] } {
  error "route_ais: nets are left unrouted"
}
set report [open $::env(AIS_DIR)/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if { $violations > 0 } {
  error "route_ais: $violations routing violations, see route_drc.rpt"
}

write_def $::env(AIS_DIR)/ais_routed.def
