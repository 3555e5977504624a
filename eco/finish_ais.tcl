# RELEASE 1.2 DATABASE
# Read from the DEF of the patched netlist with the routed nets spliced in. Every other net keeps
# the wires of release 1.1, as its DEF gave them.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# The spares, used or not, keep their place and size through every later repair.
set spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "finish_ais: $spares spare and tie cells held"
if { ![design_is_routed -verbose] } {
  error "finish_ais: nets are left unrouted"
}
check_placement -verbose

write_db $::env(AIS_ODB)
