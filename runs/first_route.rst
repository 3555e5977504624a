First route
===========

We routed the block for the first time, from the global route to the GDS, and ran the whole
sign-off on it. The flow's routing hooks are ``flow/global_route.tcl`` (layer adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above, clock nets on Metal4 and Metal5) and
``flow/post_global_route.tcl`` (antenna repair with a ratio margin of 20, supply connection).
All runs used 8 threads.

Databases
---------

- The first global route started from the newest tree of the third placement
  (``cts_trunk_flow``, final hook). Its netlist is that of the RTL before the pending template
  write was added, so it was judged at global route and not routed further.
- The routed database is the fourth placement (``make place`` on the current RTL), with the
  tree built by the flow's own hooks (``PRE_CTS_TCL``, ``POST_CTS_TCL``) in a work folder of its
  own.

Global route
------------

Both databases routed globally without overflow once the extra iterations had run. At the
fifth iteration the router still reported 1,848 congested tiles, mostly vertical, over the
west strips and the gap between the macro columns. The tenth iteration had two left.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          280147        108772           38.83%             0 /  0 /  0
   Metal3          512533        237534           46.35%             0 /  0 /  0
   Metal4          685389        153576           22.41%             0 /  0 /  0
   Metal5          824896        205177           24.87%             0 /  0 /  0

=================================  ===============  ===============
global route (flow's figures)      third placement  fourth placement
=================================  ===============  ===============
overflow                           0                0
setup WNS, ns                      -0.298           +0.553
setup TNS, ns                      -0.440           0.0
hold WNS, ns                       +0.021           -0.014
hold buffers added                 132              113
antenna diodes                     579              577
antenna violations after repair    0                0
slew violations (SRAM inputs)      4                3
instance area, um2                 2,581,720        2,563,140
=================================  ===============  ===============

The fourth placement was routed in detail.

Detailed route and first finish
-------------------------------

Detailed routing took 18 minutes. It reached zero violations at the fourth iteration, and the
repair after it added 170 diodes in two rounds, each followed by another route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15977.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 52 antenna violations.
   [INFO ANT-0002] Found 0 net violations.

The fill (plain fill cells) placed 168,279 cells. The stream-out first stopped on the empty
SRAM cell (``LEF Cell 'RM_IHPSG13_1P_1024x64_c2_bm_bist' has no matching GDS/OAS cell``), so
``flow/config.mk`` now names the macro's GDS.

The final report, on extracted parasitics, showed 304 slew, 200 capacitance and 61 fanout
violations where the global route had shown three. Two causes add up here:

- The strip buses (template write data, addresses and capture outputs) that leave the main
  region around the east end of a macro row were routed with detours. ``mem_write_data[120]``
  runs 1,270 um between pins 650 um apart, in a staircase on Metal4 and Metal5 that the global
  route already holds.
- The antenna repair in ``flow/post_global_route.tcl`` runs after the flow's own report, so
  the detours and jumpers that it adds were never seen by ``repair_design``. On the final
  global route the estimate shows 28 slew violations, not 3.
- Extraction gives these dense buses about twice the platform's estimated capacitance
  (``mem_write_data[120]``: 0.269 pF extracted, 0.149 pF estimated), though over the whole
  block the extracted capacitance per micron (0.171 fF) equals the estimate.

Sign-off on the first finish
----------------------------

We ran ``signoff run signoff/ipoh_txf.toml -D results=... --out build/signoff/full`` on this
database (about 50 minutes, 38 of them in DRC). The verdict was ``SIGNOFF FAIL`` with
structure, slack, electrical and record failed. These items failed:

================================  ========================================================
item                              figure
================================  ========================================================
structure: latch                  ``scan_lockup_0`` is not listed under ``[[allow]]``
electrical: slew, slow            545 pins over, worst 4.599 ns (limit 2.507)
electrical: slew, typical         2 pins over, worst 2.725 ns
electrical: capacitance, slow     293 pins over, worst 544.5 fF (limit 300)
electrical: capacitance, typical  202 pins over, worst 487.8 fF
electrical: capacitance, fast     111 pins over, worst 431.1 fF
electrical: port buffers          11 ``scan_in`` ports meet logic with no buffer
setup, func, slow                 -0.522 ns, 4 endpoints, TNS -0.708 ns (B2 copy into template write)
hold, func, slow                  -0.139 ns, 1 endpoint (SRAM ``A_DIN``)
hold, func, typical               -0.069 ns, 4 endpoints
hold, func, fast                  -0.046 ns, 11 endpoints
hold, shift, slow                 -1.234 ns, 73 endpoints (crossings timed in phase)
hold, shift, typical              -0.821 ns, 76 endpoints
hold, shift, fast                 -0.610 ns, 83 endpoints
record                            ``runs/signoff.csv`` has no row yet
================================  ========================================================

The shift mode repeats the functional slew and capacitance items. DRC (main and extra rules),
LVS, routing (no router marker, no open or short), antenna, grid, IR drop, placement,
equivalence, the bench, the gate-level runs, coverage, mutants, power, clocks and the
constraint checks passed. Its figures:

=============================  ==============
figure                         value
=============================  ==============
setup slack, func, fast        +3.837 ns
clock latency                  2.361 ns
clock skew                     0.338 ns
clock slew                     89.7 ps
port skew                      0.119 ns
IR drop, worst rail            0.079% (0.95 mV), fed at 330 points a rail
power                          49.7 mW
wire length                    5,103,683 um
placed cells                   44,741
utilization                    53.9%
=============================  ==============

Repair after routing, not kept
------------------------------

We tried to repair the routed database on its extracted parasitics, scaled to sign-off's
corners, and to route again only the nets on new, moved or resized cells. Before the repair
the session read sign-off's slack exactly (-0.522 ns setup, -0.139 ns hold).

.. code-block:: text

   [INFO RSZ-0034] Found 316 slew violations.
   [INFO RSZ-0038] Inserted 405 buffers in 507 nets.
   route repair: 1526 nets changed, 1059 of them lose their wires

=======================  ===============  ===============
sign-off item            first finish     after repair
=======================  ===============  ===============
slew pins over, slow     545              183
capacitance pins, slow   293              84
setup, func, slow        -0.522 ns        -1.522 ns
nets without parasitics  0                20 (clock trunk)
=======================  ===============  ===============

Two faults stopped this approach:

- Diodes from the antenna repairs stay on a net whose loads the repair moves to a new buffer,
  and keep the old wire alive. ``_26176_`` (``sg13g2_nand2_2``) then drove 0.50 pF to three
  diodes up to 1.3 mm away, which made the setup path worse.
- The router broke 20 clock trunk nets with their non-default rule that the script had not
  touched. In a second round it stopped on them (``[ERROR DRT-0206] checkConnectivity
  error``, ``checkConnectivity break, net clock_trunk_input_0_clock``).

The script is not in the flow.

Layer resistance and capacitance
--------------------------------

The cause of the electrical misses is the estimate that every repair before routing uses. We
fitted per-layer values to the extracted first finish (12,095 nets over 50 um, wire length by
layer against extracted capacitance and resistance):

=======  ===================  ===================  ==================  ==================
layer    platform C, fF/um    fitted C, fF/um      platform R, ohm/um  fitted R, ohm/um
=======  ===================  ===================  ==================  ==================
Metal2   0.169                0.145                2.54                2.33
Metal3   0.183                0.161                1.54                0.78
Metal4   0.166                0.164                0.63                1.05
Metal5   0.086                0.195                0.68                0.71
=======  ===================  ===================  ==================  ==================

Metal5, where the strip buses cross the macros, has 2.3 times the platform's capacitance.
``flow/layer_rc.tcl`` now holds the fitted values, and ``flow/global_route.tcl`` reads them.
With them the flow's repair at global route finds the nets that it missed before:

.. code-block:: text

   [INFO RSZ-0034] Found 110 slew violations.
   [INFO RSZ-0036] Found 237 capacitance violations.
   [INFO RSZ-0038] Inserted 340 buffers in 341 nets.

against 83 buffers on the platform's values. The flow's own figures at the end of that global
route (on the fitted values): setup +0.044 ns, TNS 0, hold +0.030 ns, 7 slew pins over by
0.013 ns at most, one capacitance pin, no overflow, 610 diodes and 2 nets with antenna
violations left for the repair after detailed routing. A second repair after the antenna repair, in
``flow/post_global_route.tcl``, stopped on ``[ERROR EST-0104] inconsistent parasitics state``
and was taken out again, so nets that the diodes lift with jumpers are still estimated as
before. The route with the fitted values, its finish and its sign-off
(``build/signoff/layer_rc``) had not ended when this note was written.

Not run
-------

- Sign-off of the route with the fitted layer values.
- The clock engineer's own report (``flow/clock_report.tcl``) on the routed database; the
  sign-off's figures above stand in for it.
- The tree of the fourth placement is that of the hook before its rebalance for the fenced
  placement.
