# CLOCKS
create_clock -name tx_clk -period 9.645 [get_ports tx_clk]
set_clock_uncertainty -setup 0.3 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

create_clock -name ohp_clk -period 16.0 [get_ports ohp_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ohp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ohp_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode holds the scan bypass of the resets and the scan enable off.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free so that the shift paths get hold repair, and
# sign-off holds it off in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS, LOADS AND DERATES
set driver sg13g2_buf_4
if {![llength [get_lib_cells -quiet */$driver]]} {
  set driver sky130_fd_sc_hd__buf_4
}
set_driving_cell -lib_cell $driver [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The sky130 SRAM has a typical view alone, so it takes twice the derate.
set typical_only [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

source /opt/signoff/sdc.tcl
set tx_outside [at_mean_arrival tx_clk]
set ohp_outside [at_mean_arrival ohp_clk]

# WEST EDGE, SPE FROM THE PATH MAPPER
set spe_inputs [get_ports {spe_data[*] spe_valid}]
set_input_delay {*}$tx_outside -max 3.9 $spe_inputs
set_input_delay {*}$tx_outside -min 0.0 $spe_inputs

set spe_outputs [get_ports {spe_ready spe_fp}]
set_output_delay {*}$tx_outside -max 4.3 $spe_outputs
set_output_delay {*}$tx_outside -min 0.0 $spe_outputs

# EAST EDGE, LINE WORD TO THE GEARBOX
set line_outputs [get_ports {line_data[*] line_fp}]
set_output_delay {*}$tx_outside -max 4.8 $line_outputs
set_output_delay {*}$tx_outside -min 0.0 $line_outputs

# SOUTH EDGE, OVERHEAD PORT
set ohp_inputs [get_ports {ohp_in_data[*] ohp_in_last ohp_in_valid ohp_rd_ready}]
set_input_delay {*}$ohp_outside -max 8.0 $ohp_inputs
set_input_delay {*}$ohp_outside -min 0.0 $ohp_inputs

set ohp_outputs [get_ports {ohp_in_ready ohp_rd_data[*] ohp_rd_valid}]
set_output_delay {*}$ohp_outside -max 7.2 $ohp_outputs
set_output_delay {*}$ohp_outside -min 0.0 $ohp_outputs

# SCAN CHAIN PORTS
# The stitch gives each chain its domain by placement, so every chain port
# takes the clock of the flop at its end of the chain, and tx_clk while
# unstitched. The ports carry no data here, so they get the tester's share of
# 40% of their clock's period.
proc chain_end_clock {port} {
  if {[get_property $port direction] eq "output"} {
    set pins [get_fanin -to $port -startpoints_only -flat]
  } else {
    set pins {}
    foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
      lappend pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
    }
  }
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
      return [get_name [lindex $clocks 0]]
    }
  }
  return tx_clk
}

set outside(tx_clk) $tx_outside
set outside(ohp_clk) $ohp_outside
set budget(tx_clk) 3.9
set budget(ohp_clk) 6.4
foreach port [get_ports {scan_in[*]}] {
  set clock [chain_end_clock $port]
  set_input_delay {*}$outside($clock) -max $budget($clock) $port
  set_input_delay {*}$outside($clock) -min 0.0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set clock [chain_end_clock $port]
  set_output_delay {*}$outside($clock) -max $budget($clock) $port
  set_output_delay {*}$outside($clock) -min 0.0 $port
}

# RESET INPUTS
# Both resets assert asynchronously and release through synchronizers in
# each domain, so their pins are bounded like the crossings and have no hold.
set reset_inputs [get_ports {tx_rst_n ohp_rst_n}]
set_max_delay 9.6 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# SCAN LOCKUP LATCH
# The one chain that changes domain does so through a lockup latch on
# ohp_clk, whose output reaches only a scan data pin of a tx_clk flop. The
# scan enable holds that pin off here, so the crossing is bounded like the
# others and has no hold. The latch exists once the chains are stitched.
set lockups [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" {scan_lockup_*}]
if {[llength $lockups]} {
  set_max_delay 9.6 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}

# CROSSINGS, COMMAND FIFO FROM OHP_CLK TO TX_CLK
# The pointer bits reach their first synchronizer stage within one period of
# the faster clock, so the other side never samples two steps of the Gray
# code at once. They have no hold.
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_cmd_fifo.wr_code*}] -to [get_pins {u_cmd_fifo.u_write_code_sync.stage_first*/D}]
set_false_path -hold -from [get_cells {u_cmd_fifo.wr_code*}] -to [get_pins {u_cmd_fifo.u_write_code_sync.stage_first*/D}]

# Read pointer back, bounded alike
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_cmd_fifo.rd_code*}] -to [get_pins {u_cmd_fifo.u_read_code_sync.stage_first*/D}]
set_false_path -hold -from [get_cells {u_cmd_fifo.rd_code*}] -to [get_pins {u_cmd_fifo.u_read_code_sync.stage_first*/D}]

# A word is read only after its pointer has passed two synchronizer stages,
# so its path is bounded by one period and has no hold.
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_cmd_fifo.storage*}] -to [get_clocks tx_clk]
set_false_path -hold -from [get_cells {u_cmd_fifo.storage*}] -to [get_clocks tx_clk]

# CROSSINGS, RESPONSE FIFO FROM TX_CLK TO OHP_CLK
# Write pointer, bounded as above
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_resp_fifo.wr_code*}] -to [get_pins {u_resp_fifo.u_write_code_sync.stage_first*/D}]
set_false_path -hold -from [get_cells {u_resp_fifo.wr_code*}] -to [get_pins {u_resp_fifo.u_write_code_sync.stage_first*/D}]

# Read pointer back, bounded alike
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_resp_fifo.rd_code*}] -to [get_pins {u_resp_fifo.u_read_code_sync.stage_first*/D}]
set_false_path -hold -from [get_cells {u_resp_fifo.rd_code*}] -to [get_pins {u_resp_fifo.u_read_code_sync.stage_first*/D}]

# Response words, bounded as above
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_resp_fifo.storage*}] -to [get_clocks ohp_clk]
set_false_path -hold -from [get_cells {u_resp_fifo.storage*}] -to [get_clocks ohp_clk]
