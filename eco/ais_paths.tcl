# PATHS THROUGH THE CHANGED NETS
# One corner and one mode a session, on the sign-off's own parasitics of release 1.2. For each net
# that the patch changed, the worst setup and hold slack of the paths through it, or "none" where
# no timed path passes (clock nets, and tie nets left without a load). The run fails on a negative
# slack or a net that the timer cannot find.
set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
switch $corner {
  slow_1p08V_125C { set sram_corner slow_1p08V_125C }
  typ_1p20V_25C { set sram_corner typ_1p20V_25C }
  fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
  default { error "ais_paths: unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty ${sram_lib}_$sram_corner.lib
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}

set names [open $::env(PATHS_NETS)]
set failures 0
set out [open $::env(PATHS_REPORT) w]
puts $out "# $mode $corner: net, worst setup slack (ns), worst hold slack (ns), endpoint of the worst setup path"
foreach name [split [string trim [read $names]] "\n"] {
  set net [get_nets -quiet $name]
  if { $net eq "" } {
    puts "ais_paths: FAIL no net $name"
    incr failures
    continue
  }
  set figures {}
  set endpoint ""
  foreach delay {max min} {
    set ends [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] == 0 } {
      lappend figures none
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    lappend figures [format %.4f $slack]
    if { $delay eq "max" } {
      set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    }
    if { $slack < 0 } {
      puts "ais_paths: FAIL $name $delay slack $slack"
      incr failures
    }
  }
  puts $out [format "%-44s %10s %10s  %s" $name {*}$figures $endpoint]
}
close $out
close $names
puts "ais_paths: $mode $corner, $failures failures"
if { $failures > 0 } {
  exit 1
}
