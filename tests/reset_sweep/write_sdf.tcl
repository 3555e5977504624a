# Writes the netlist and its slow-corner SDF for the reset sweep from a routed database.

# SLOW CORNER
# The cells and macros take their slow Liberty, as the flow reads it.
read_liberty $::env(SWEEP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(SWEEP_DATABASE)
read_sdc $::env(SWEEP_SDC)
set_propagated_clock [all_clocks]

# The asynchronous clear arcs are off in the timer by default, and their delays would then be written as 0.
set sta_preset_clear_arcs_enabled 1

# PARASITICS
# The routed extraction is nominal. Sign-off scales its capacitance by 1.12 at slow, and a copy scaled
# alike is read here.
source $::env(SWEEP_FLOW)/scale_spef.tcl
scale_spef $::env(SWEEP_SPEF) $::env(SWEEP_SLOW_SPEF) 1.12
read_spef $::env(SWEEP_SLOW_SPEF)
report_parasitic_annotation -report_unannotated

# INSTANCE NAMES
# Icarus reads a hierarchy divider into the escaped flat names of the SDF (u_cmd\.tpl_valid_q) and finds no
# cell, so every instance takes a plain name before the netlist and the delays are written. The macros become
# slice_0 to slice_5 for the testbench, and a table keeps the old names.
set names [open $::env(SWEEP_NAMES) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set old [$inst getName]
  if { [regexp {^u_template_mem\.u_slice_([0-5])$} $old -> slice] } {
    set new slice_$slice
  } else {
    set new cell_[incr count]
  }
  if { ![$inst rename $new] } {
    error "reset sweep: cannot rename $old to $new"
  }
  puts $names "$new $old"
}
close $names

# NETLIST AND DELAYS
write_verilog $::env(SWEEP_NETLIST)
write_sdf -no_timestamp -no_version -digits 4 $::env(SWEEP_SDF)
