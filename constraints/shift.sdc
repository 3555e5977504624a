# CLOCKS
# The tester drives both clocks at the shift rate and in phase, so the chains
# that change domain through a lockup latch are timed as one clock.
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
set_clock_uncertainty -setup 0.3 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

create_clock -name ohp_clk -period 40.0 [get_ports ohp_clk]
set_clock_uncertainty -setup 0.5 [get_clocks ohp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ohp_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode bypasses the reset synchronizers and holds every scan mux and
# clock gate in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS, TESTER BUDGET
# The stitch gives each chain its domain by placement, so every chain port
# takes the clock of the flop at its end of the chain, and tx_clk while
# unstitched.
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
foreach port [get_ports {scan_in[*]}] {
  set clock [chain_end_clock $port]
  set_input_delay {*}$outside($clock) -max 16.0 $port
  set_input_delay {*}$outside($clock) -min 0.0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set clock [chain_end_clock $port]
  set_output_delay {*}$outside($clock) -max 16.0 $port
  set_output_delay {*}$outside($clock) -min 0.0 $port
}

# Scan enable
set_input_delay {*}$tx_outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$tx_outside -min 0.0 [get_ports scan_en]

# FUNCTIONAL PORTS, TESTER BUDGET
set tx_inputs [get_ports {spe_data[*] spe_valid}]
set_input_delay {*}$tx_outside -max 16.0 $tx_inputs
set_input_delay {*}$tx_outside -min 0.0 $tx_inputs

set tx_outputs [get_ports {spe_ready spe_fp line_data[*] line_fp}]
set_output_delay {*}$tx_outside -max 16.0 $tx_outputs
set_output_delay {*}$tx_outside -min 0.0 $tx_outputs

set ohp_inputs [get_ports {ohp_in_data[*] ohp_in_last ohp_in_valid ohp_rd_ready}]
set_input_delay {*}$ohp_outside -max 16.0 $ohp_inputs
set_input_delay {*}$ohp_outside -min 0.0 $ohp_inputs

set ohp_outputs [get_ports {ohp_in_ready ohp_rd_data[*] ohp_rd_valid}]
set_output_delay {*}$ohp_outside -max 16.0 $ohp_outputs
set_output_delay {*}$ohp_outside -min 0.0 $ohp_outputs

# RESET INPUTS
# The tester holds both resets released through the shift, and the bypass
# takes them straight to every flop, so their pins keep the functional bound
# and have no hold.
set reset_inputs [get_ports {tx_rst_n ohp_rst_n}]
set_max_delay 9.6 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS BETWEEN THE FUNCTIONAL DOMAINS
# In shift the scan enable selects every flop's scan input, so no functional
# D pin captures, and the two clock trees keep their functional insertion
# delays (about 1.2 ns on ohp_clk against 2.1 ns on tx_clk). The FIFO
# pointers and words therefore keep the functional mode's bound and have no
# hold check here either.
set command_code_sync [get_pins {u_cmd_fifo.u_write_code_sync.stage_first*/D}]
set command_code_back [get_pins {u_cmd_fifo.u_read_code_sync.stage_first*/D}]
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_cmd_fifo.wr_code*}] -to $command_code_sync
set_false_path -hold -from [get_cells {u_cmd_fifo.wr_code*}] -to $command_code_sync
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_cmd_fifo.rd_code*}] -to $command_code_back
set_false_path -hold -from [get_cells {u_cmd_fifo.rd_code*}] -to $command_code_back

# Command words, bounded as above
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_cmd_fifo.storage*}] -to [get_clocks tx_clk]
set_false_path -hold -from [get_cells {u_cmd_fifo.storage*}] -to [get_clocks tx_clk]

# Response pointers, bounded as above
set response_code_sync [get_pins {u_resp_fifo.u_write_code_sync.stage_first*/D}]
set response_code_back [get_pins {u_resp_fifo.u_read_code_sync.stage_first*/D}]
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_resp_fifo.wr_code*}] -to $response_code_sync
set_false_path -hold -from [get_cells {u_resp_fifo.wr_code*}] -to $response_code_sync
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_resp_fifo.rd_code*}] -to $response_code_back
set_false_path -hold -from [get_cells {u_resp_fifo.rd_code*}] -to $response_code_back

# Response words, bounded as above
set_max_delay 9.6 -ignore_clock_latency -from [get_cells {u_resp_fifo.storage*}] -to [get_clocks ohp_clk]
set_false_path -hold -from [get_cells {u_resp_fifo.storage*}] -to [get_clocks ohp_clk]
