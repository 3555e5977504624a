Second route
============

We routed the block again with the two fixes that the first route called for: the fitted layer
RC in ``flow/global_route.tcl`` (``flow/layer_rc.tcl``), so that the repairs at global route see
the Metal5 capacitance of the strip buses, and the clock tree rebalanced for the fenced
placement (``cts_fenced``). The run is the flow's variant ``place4g`` on the RTL of commit
``bc1523e``; it predates the ``scan_in`` port buffers of commit ``7efa1d9``. Detailed routing
reached zero violations, and the antenna loop ended with none.

We ran the sign-off on it without the decks (``--only timing,layout,structure,crossings,equiv``),
because DRC alone took 38 minutes on the first route, and that time was not left before this record was written.
DRC, LVS, the gate-level runs and the RTL comparison were therefore not run on this database.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.60103 ns, u_b2_array.copy_valid$_DFF_PN0_/Q to
        u_template_mem.g_slice[4].write_word[44]$_DFF_P_/D; 8 of 20311 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.023786 ns, u_template_mem.g_slice[0].write_word[47]$_DFF_P_/Q
        to u_template_mem.u_slice_0/A_DIN[47]; 7 of 20291 endpoints miss
   fail slew/func/slow_1p08V_125C: 217 pins over; worst u_template_mem.g_slice[5].write_word[50]/D 3.996 ns
   fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[0], ...
   SIGNOFF PARTIAL ipoh_txf (not signed off): 16 passed; open: slack, electrical

=====================================  ================  ================
sign-off figure                        first_route       second_route
=====================================  ================  ================
setup WNS, func slow                   -0.522 ns (4)     -0.601 ns (8)
hold WNS, func slow / fast             -0.139 / -0.046   -0.019 / -0.024
hold WNS, shift slow                   -1.234 ns         -0.019 ns
slew pins over, slow                   545               217
capacitance pins over, slow            293               117
tx_clk insertion / skew, slow          2.581 / 0.438     2.565 / 0.410
tx_clk insertion / skew, fast          1.246 / 0.264     1.254 / 0.262
IR drop                                0.079%            0.066%
power                                  49.7 mW           49.8 mW
placed cells                           44,741            44,942
=====================================  ================  ================

The insertion figures come from ``flow/clock_report.tcl`` on the flow's SPEF, over every
``tx_clk`` sink with the SRAM clock pins. The rebalanced tree read 2.138 ns at the global-route
estimate and 2.565 ns on the routed database, so the estimate was 0.43 ns short.

What is left:

- The setup miss is the B2 copy select, one flop in the main region that steers the write data
  of all six strips. It got worse, not better, with the fitted RC. The copy select should be
  replicated per strip in the RTL, as the B2 read selects are per band.
- The slew and capacitance misses are the SPE and template capture registers in the strips,
  which drive 1.6 mm across to the main region. They halved with the fitted RC.
- Shift hold on the FIFO crossings is gone with the shift-mode exceptions.
- The ``scan_in`` ports are buffered from commit ``7efa1d9`` on.
