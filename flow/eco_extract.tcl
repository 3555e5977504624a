# ROUTED DATABASE
# Extraction runs in a session of its own, because a database written after extract_parasitics
# in the same session carried shorts and minimum-area errors on thousands of wires at sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_route.sdc
set flow_dir [file dirname [info script]]
set_propagated_clock [all_clocks]

# CORNER PARASITICS
# The platform's extraction rules scaled to each corner, as sign-off scales them.
source $flow_dir/scale_spef.tcl
source $flow_dir/limits.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $::env(RESULTS_DIR)/$::env(ECO_STEM)_nominal.spef
write_spef $nominal
foreach {corner factor} {slow 1.12 fast 0.88} {
  scale_spef $nominal $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef $factor
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
}
file delete $nominal

# REPORT
puts "eco: $::env(ECO_ODB) as extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
foreach margin [list 0.0 $::eco_limit_margin] {
  set over [limit_pins $margin]
  foreach entry $over {
    puts "eco: [join $entry { }]"
  }
  puts "eco: [llength $over] pins within [expr { round($margin * 100) }]% of their slew or capacitance limit or over it"
}
