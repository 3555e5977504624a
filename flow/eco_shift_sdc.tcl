# SHIFT-MODE CONSTRAINTS
# The ECO's shift pass reads the shift mode's constraints as evaluated on the built tree, since
# load_design takes one constraint file from the results folder.
close [open $::env(RESULTS_DIR)/5_4_none.sdc w]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb 5_4_none.sdc
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints shift.sdc]
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/5_4_shift.sdc
