Third route
===========

The third route is the first on the RTL of commit ``35cb546``, in which each template slice has
its own copy and zero select flops, and the first with the repair margins and the ECO stage of
commit ``781ce2c`` (``flow/eco.tcl`` in its first form, with ``repair_design``). The flow ran from
synthesis to GDS in the main build folder. Global route had no overflow and read +0.79 ns worst
setup slack, against +0.044 ns at the second route.

.. code-block:: text

   eco: before repair
   worst slack max 0.795
   worst slack min 0.053
   eco: 31 slew and capacitance lines over their limits
   [INFO RSZ-0038] Inserted 129 buffers in 165 nets.
   [INFO RSZ-0032] Inserted 219 hold buffers.
   eco: after repair
   worst slack max 0.721
   worst slack min 0.069
   eco: 31 slew and capacitance lines over their limits

The ECO stage reads its own extraction, scaled by 1.12 at slow and 0.88 at fast as sign-off does.
On the second route's database it read -0.601 ns setup, -0.024 ns hold and -2.118 ns TNS, the
sign-off figures to the picosecond, so the stage judges the block as sign-off does.

We ran the whole sign-off on the result (``-D results=build/third/results``) and stopped it in
DRC, once the routing check had failed. What it reported:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 20 pins over; worst u_b2_array.g_select[0].group_enable[3]$_DFF_PN0_/D 3.066 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 10 pins over; worst fanout19038/X 383.7 fF (at most 300)
   FAIL  routing      5 of 9 items passed
         fail rules/Min_Area/Metal2: 6940 in .../routing/violations.txt
   PASS  lvs, ir, power, clocks, gatesim, rtl, equiv, crossings, antenna, mutants, coverage

=====================================  ================  ================
sign-off figure                        second_route      third_route
=====================================  ================  ================
setup and hold, both modes             -0.601 / -0.024   met at every corner
slew pins over, slow                   217               20
capacitance pins over, slow            117               10
tx_clk insertion / skew, slow          2.565 / 0.410     2.250 / 0.465
tx_clk insertion / skew, fast          1.254 / 0.262     1.097 / 0.222
IR drop                                0.066%            0.08%
routing rules                          passed            9,809 markers
=====================================  ================  ================

The insertion figures are from ``flow/clock_report.tcl`` on the flow's SPEF. The scan shift
simulation passed on the routed database (16 chains, 9,849 flops), and the kit comparison passed
on the final IHP netlist against the sky130 reference netlist (38,880 line words in 3 frames
equal, 17 minutes). TopMetal2 holds no shape.

Causes and fixes:

- The copy select is fixed. No path through the template write data is among the worst.
- The capacitance misses were buffers that ``repair_design`` inserted in the ECO stage itself
  (``fanout19038`` and the rest did not exist before it). With the extracted parasitics read,
  it estimates the nets that it creates with no wire (EST-0027). The slew misses were nor2_1
  drivers of the B2 group enables, 0.8 mm across the three bands, which no repair had upsized,
  in any stage. The stage now upsizes the driver of every net over a limit on its extracted
  wires, and buffers a macro output at its pin. Tried on this database, that left 2 of 31 lines,
  both macro outputs whose new short nets were not yet extracted.
- We also cleared the platform's ``MATCH_CELL_FOOTPRINT`` and ran the flow again from the
  floorplan in a separate folder. Every database up to global route had the same checksum as in
  this run, so the setting changed nothing here and was taken out again.
- The routing markers (shorts, spacing and minimum area on thousands of wires) came from the
  ECO stage writing its database after ``extract_parasitics``. The router's checker read 0
  markers in a 60 um box of the routed database from before the ECO as loaded, and 2,154 after
  an extraction in the same session. The stage now writes the database first, as the flow's
  final report does.
