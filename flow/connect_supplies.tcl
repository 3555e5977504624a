global_connect

# Spares go in once, after the first detailed placement, in the sites that it left free.
source [file join [file dirname [info script]] spares.tcl]
