# ROUTING SESSION
# Reads the DEF in which every net of release 1.0 is a special net (eco/hold_nets.py), so that the
# router sees their wires as fixed shapes and routes the spares' tie nets alone.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

set to_route 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    if { ![string match spare_* [$net getName]] } {
      error "route_ties: regular net [$net getName] is not a tie net of the spares"
    }
    incr to_route
  }
}
puts "route_ties: $to_route nets to route"

# LAYERS
# As the release's own route, on the tracks that the DEF carries
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(SPARES_DIR)/congestion_ties.rpt

detailed_route -output_drc $::env(SPARES_DIR)/route_ties_drc.rpt -or_seed 7 -verbose 1 {*}[expr {[info exists ::env(DRT_END_ITER)] ? "-droute_end_iter $::env(DRT_END_ITER)" : ""}]
check_antennas -report_file $::env(SPARES_DIR)/route_ties_antennas.log
if { ![design_is_routed -verbose] } {
  error "route_ties: nets are left unrouted"
}

write_def $::env(SPARES_DIR)/ties_routed.def
