yosys -import

set netlist $::env(NETLIST)
if {![file exists $netlist]} {
  error "check_sky130: $netlist does not exist"
}

# KIT CELLS AS BLACK BOXES
set hd_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty -lib $hd_lib
read_liberty -lib $sram_lib

# NETLIST
# An instance of a module that neither library defines stops hierarchy here.
read_verilog $netlist
hierarchy -check -top ipoh_txf
tee -o [file rootname $netlist].cells.txt stat

# CELLS OUTSIDE THE KIT
set all [tee -q -s result.string select -count ipoh_txf/t:*]
set foreign [tee -q -s result.string select -list ipoh_txf/t:* ipoh_txf/t:sky130_fd_sc_hd__* %d ipoh_txf/t:sky130_sram_* %d]
if {[string trim $foreign] ne ""} {
  puts "check_sky130: cells that are not sky130_fd_sc_hd or sky130_sram cells:"
  puts $foreign
  error "check_sky130 FAIL"
}
if {![regexp {(\d+)} $all -> count] || $count == 0} {
  error "check_sky130 FAIL: the netlist holds no cell"
}
puts "check_sky130 PASS: $count cells, all sky130_fd_sc_hd or sky130_sram"
