# SCAN FLOPS
# scan_replace builds every flop anew, which leaves the exceptions that name
# registers without their objects, so those go first and the constraints are
# read again after the swap.
sta::unset_path_exceptions -from [all_registers]

source [file join [file dirname [info script]] scan_replace.tcl]

read_sdc $::env(FUNC_SDC_FILE)
