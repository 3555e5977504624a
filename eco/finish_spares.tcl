# RELEASE 1.1 DATABASE
# Read from the DEF of the placed spares with the routed tie nets spliced in. Every other net
# keeps the wires of release 1.0, as its DEF gave them.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# The spares keep their place and size through every later repair.
set spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "finish_spares: $spares spare and tie cells held"
if { ![design_is_routed -verbose] } {
  error "finish_spares: nets are left unrouted"
}
check_placement -verbose

write_db $::env(SPARES_ODB)
