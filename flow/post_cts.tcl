# CONSTRAINTS ON THE BUILT TREE
# The flow unsets SDC_FILE before this stage, so the functional constraints come in under a
# name of their own. Read again with the tree built, the clocks are propagated and the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

puts "post-tree timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# The gate copies share their enable and scan enable nets, which then drive more than the
# kit's fanout of eight, so the design is repaired before the timing.
repair_design_helper
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "post-tree timing after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
