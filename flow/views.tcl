# SESSION
# Each timing view is written in a session with its corner alone, because with two corners
# loaded the fast view took the slow clock-to-output. The other views share one session a mode.
foreach name {ODB VIEW VIEWS_DIR PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts stderr "views: set $name"
    exit 1
  }
}
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set design ipoh_txf
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES
# Slow at 1.08 V and 125 C, fast at 1.32 V and -40 C with the macro's -55 C view. The
# abstract, netlist and constraints come from the slow corner.
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set rc_scale {slow 1.12 fast 0.88}
set corner [expr { $view eq "fast" ? "fast" : "slow" }]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_views/lib/${sram}_$sram_corner($corner).lib
read_db $::env(ODB)

# ABSTRACT, NETLIST AND CONSTRAINTS
# Fill cells have no logic and are left out of the netlist. The constraints are written as
# sign-off reads them, with the tree built, so the port delays carry their reference pins.
set ::clock_tree_built 1
proc write_constraints { sdc name } {
  source $sdc
  file mkdir $::views/sdc
  write_sdc -no_timestamp $::views/sdc/${::design}_$name.sdc
}

if { $view eq "abstract" } {
  file mkdir $views/lef $views/netlist
  write_abstract_lef -bloat_occupied_layers $views/lef/$design.lef
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] eq "CORE_SPACER" } {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $views/netlist/$design.v
  write_constraints constraints/func.sdc func
  exit
}

if { $view eq "shift" } {
  write_constraints constraints/shift.sdc shift
  exit
}

if { ![info exists cell_corner($view)] } {
  puts stderr "views: VIEW is abstract, shift, slow or fast, not $view"
  exit 1
}

# PARASITICS
# Extracted with the platform's nominal rules and scaled to the corner, as sign-off does.
source [file join [file dirname [info script]] scale_spef.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $views/spef
set nominal $views/spef/${design}_nominal.spef
set spef $views/spef/${design}_$view.spef
write_spef $nominal
scale_spef $nominal $spef $rc_scale($view)
file delete $nominal
read_spef $spef

# TIMING MODEL CONSTRAINTS
# The model is written from the functional constraints without set_driving_cell, since
# write_timing_model counts the clock port's driver into every arc. The source latency is
# zero, so the arcs carry the block's own insertion alone.
set source [open constraints/func.sdc]
set model_sdc $views/sdc/${design}_model.sdc
file mkdir $views/sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" [string trim $line]] } {
    puts $target $line
  }
}
close $source
close $target
source $model_sdc

# A load set in this session is timed wrongly until the parasitics are read again.
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $views/lib
write_timing_model -library_name ${design}_$view $views/lib/${design}_$view.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
