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

ECO stage as committed (``third_route_eco``)
--------------------------------------------

We ran the ECO stage again on the router's database of the third route, with the upsizing and
buffering in place of ``repair_design`` and the database written before the last extraction. The
first try stopped at the end (``design_is_routed``), because the buffers were made before the
incremental global route had started, and their nets had no guides. With the incremental route
started first, the stage ran through in 29 minutes on 8 threads.

.. code-block:: text

   eco: before repair
   worst slack max 0.795
   worst slack min 0.053
   eco: 31 slew and capacitance lines over their limits
   eco: 16 upsizing steps, 8 drivers buffered
   [INFO RSZ-0032] Inserted 219 hold buffers.
   eco: after repair
   worst slack max 0.761
   worst slack min 0.050
   eco: 4 slew and capacitance lines over their limits

Sign-off on this database read the same four pins as the stage's own check:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst wire12744/A 2.509 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_spe_in.spe_word[259]$_DFF_P_/Q 316.8 fF (at most 300)
   PASS  slack        39 of 39 items passed
   PASS  routing
   PASS  drc          3 of 3 items passed, 2487 s
   SIGNOFF OPEN ipoh_txf (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The stage routes the whole block again after its repairs, which changes every net's wires a
little, and these four ended just over their limits.

A trial second round mended the four again on their extracted wires and routed only the 186 nets
on changed cells, keeping every other wire (no extraction in that session, so the router read the
old wires without fault). It left one other capacitance pin over (``u_spe_in.spe_word[264]``,
0.01 pF) and hold at -0.006 ns on three SPE input registers, since it had no hold repair. We did
not take it into the flow. The stage needs its own check to work to a margin inside each limit,
as the repairs before routing do, so that the route that follows does not push a net over.

=====================================  ================  ================
sign-off figure                        third_route       third_route_eco
=====================================  ================  ================
setup WNS, slow                        met               +0.761 ns
hold WNS                               met               +0.050 ns
slew / capacitance pins over, slow     20 / 10           1 / 3
routing rules, DRC                     9,809 markers     0, 0
tx_clk insertion / skew, slow          2.250 / 0.465     2.261 / 0.456
tx_clk insertion / skew, fast          1.097 / 0.222     1.110 / 0.232
IR drop, VDD                           0.08%             0.081%
power (typical, workload)                                50.5 mW
placed cells                                             46,957
=====================================  ================  ================

The whole run took 41 minutes on 8 cores, 38 of them in DRC, and its figures are in
``runs/signoff.csv``. A second whole run without ``--record``, from commit ``15060d0``, ended
``SIGNOFF OPEN ipoh_txf (not signed off): 29 passed; open: electrical`` with ``PASS record 21
of 21 items passed``. The scan shift simulation, the clock report, the TopMetal2 check and the
kit comparison passed on the same database, and the four-state check on the RTL.

Trial with a margin in the stage's own check
--------------------------------------------

In a separate build folder we ran the stage again from the same router database, judging the
nets with 10% more capacitance than extracted before mending them, and timing them on the
extraction afterwards. The check then flagged more nets, and took them all inside the margin:

.. code-block:: text

   eco: 31 slew and capacitance lines over their limits
   eco: 35 upsizing steps, 20 drivers buffered
   eco: after upsizing
   eco: 0 slew and capacitance lines over their limits
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental global route stopped on the overflow that the 20 buffers made. Allowed to
finish with congestion, it gave guides that the detailed router routed to 0 violations, but the
antenna repair after it (61 nets) could not route again on those guides:

.. code-block:: text

   [INFO GRT-0015] Inserted 91 diodes.
   [ERROR DRT-0352] Input route guides are congested.

At the margin the check flags 55 drivers on this database: the SPE and template capture
registers on the strip buses (sg13g2_sdfrbpq_1), the write-data muxes (sg13g2_o21ai_1), a few
XOR and NOR gates, and one SRAM output. The registers grow to sg13g2_sdfrbpq_2, but the muxes
and XOR gates have no larger size, so they get the 20 buffers that came with the overflow. We did
not take the margin into the flow. Four attempts have now missed the slew and capacitance
limits on a few nets: ``repair_design`` on the extraction (20 and 10 pins over), one round of
upsizing and buffering (1 and 3, the committed stage), a second such round (1 capacitance pin
and a hold miss) and the margin (no route). The item stays open with the committed stage's
figures. What limits it is that every repair after routing moves other nets, and the buffers it
places beside a driver must go where the global router still has room.
