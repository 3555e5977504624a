Fourth route
============

The fourth route is the first with shared tie cells, with the slew and capacitance limits
planned at global route, and with the ECO stage that routes only what it changes (commits
``4b943a4`` and ``993c9e2``). The RTL is that of the freeze, ``35cb546``, and the outline and pin
order are unchanged. The trial ran in a separate build folder from the placement on, on the
synthesis and floorplan of the third route, whose inputs were unchanged. The whole run that
followed, ``closure``, started from an empty build folder and is recorded at the end.

Tie cells
---------

The floorplan gives every tied pin a tie cell of its own, and ``repair_tie_fanout -max_fanout 8``
left it so on this block (10,030 cells before and after, tried on the third placement). After
global placement ``flow/ties.tcl`` now lets the tied pins in one 30 um square of a grid share a
tie cell, up to the kit's fanout limit of eight.

.. code-block:: text

   ties: sg13g2_tiehi 9172 cells before sharing, 1769 after
   ties: sg13g2_tielo 858 cells before sharing, 168 after

On the third placement a grid of 20 um kept 3,132 tie cells and one of 40 um kept 1,679, with
tie nets up to 31 and 71 um long at the 90th percentile. The 30 um grid keeps the longest tie net
at 57.7 um (34.5 um median), where a tie's load stays far under its limit, and it was taken for
the flow. ``flow/count_cells.tcl`` on the trial placement:

.. code-block:: text

   logic           15343
   flops            9850
   clock_gates        62
   buffers          7061
   tie              1937
   macros              6
   total           34259  (fill, decap and tap excluded)
   planned         34000  (+0.8%)

Limits at global route
----------------------

At ``third_route_eco`` the four pins over a limit were all on long nets whose wires the flow had
estimated too light. We compared, net by net, the wire capacitance of the third route's global
route estimate (the fitted layer values of ``flow/layer_rc.tcl``) with sign-off's extraction of
the routed block at slow. For the 2,711 nets estimated over 100 fF the ratio had a median of 0.98,
1.41 at the 99th percentile and 1.52 at most. The detours and the coupling of the strip buses
over the macros are not in the guides.

The flow now scales the layer capacitance per corner as sign-off scales its extraction (1.12 at
slow and 0.88 at fast), and the slew and capacitance repair at global route sees every wire 1.5
times as heavy. Detailed routing starts only when the check at the end of global routing finds no
pin over its limit with the wires so heavy. Each step below was judged at global route, and each
try stopped at that check:

=====  ==========================================================  ==========================
try    global route repair                                          pins left at the check
=====  ==========================================================  ==========================
1      slew and capacitance margins of 35% instead of 1.5 times     52 inside the margin
       the wires
2      wires 1.5 times as heavy for ``repair_design``               9 over
3      and a second ``repair_design`` after the hold repair         8 over
4      and the pins still over mended by their drivers              0, then 2 after the
                                                                    antenna repair
5      and the mending after the antenna repair                     0
=====  ==========================================================  ==========================

The first try's margin, on the whole load, also flagged short nets whose slew comes from the
driver, such as the SRAM address pins behind their hold cells. The hold repair, which follows
``repair_design`` in the flow, put delay cells and buffers on long wires, and the second
``repair_design`` left pins that the guides of its own buffers then made longer. The mending
(``mend_limits`` in ``flow/limits.tcl``) upsizes a driver one step at a time, buffers an SRAM
input beside the pin and an SRAM output or an unsizable driver beside the driver. The antenna
repair reroutes the nets that it gives diodes, and took one SRAM address net from 0.60 to 0.80 ns,
so the mending now comes after it. The fifth try:

.. code-block:: text

   [INFO RSZ-0034] Found 615 slew violations.
   [INFO RSZ-0036] Found 547 capacitance violations.
   [INFO RSZ-0038] Inserted 1156 buffers in 942 nets.
   [INFO RSZ-0032] Inserted 361 hold buffers.
   [INFO RSZ-0038] Inserted 40 buffers in 42 nets.
   limits: round 0, 8 pins over their slew or capacitance limit with wires 1.5 times as heavy
   limits: buffered macro input u_template_mem.u_slice_5/A_ADDR[8]
   limits: buffered macro input u_template_mem.u_slice_3/A_ADDR[0]
   limits: buffered macro input u_template_mem.u_slice_3/A_ADDR[5]
   limits: u_cmd.tpl_wr_data\[23\]$_DFFE_PN0P_ to sg13g2_sdfrbpq_2
   limits: u_regs.control\[0\]$_DFFE_PN0P_ to sg13g2_sdfrbpq_2
   limits: fanout13740 to sg13g2_buf_2
   limits: round 1, 0 pins over their slew or capacitance limit with wires 1.5 times as heavy
   global route after the limit repair
   worst slack max 0.583
   worst slack min 0.094

Global route had no overflow (Metal2 39%, Metal3 48%, Metal4 22%, Metal5 24% used), and
detailed routing ended with 0 violations and no antenna left.

ECO stage
---------

The stage now extracts the routed block in a session of its own, scaled per corner, mends the
pins within 10% of a limit, repairs hold to +0.05 ns after its own changes, lets only new and
resized cells move, and routes again only the nets whose cells or pins changed. On the trial's
router database it found nothing to do:

.. code-block:: text

   eco: 5_4_routed.odb as extracted
   worst slack max 0.562
   worst slack min 0.056
   eco: 0 pins within 0% of their slew or capacitance limit or over it
   eco: 0 pins within 10% of their slew or capacitance limit or over it
   eco: 0 cells changed or added for the limits
   [INFO RSZ-0098] No setup violations found
   eco: 0 nets changed, 0 routed again

We also ran the stage on the third route's router database, which had 31 pins over a limit.
It changed 62 cells and routed 126 nets again, keeping every other wire, and left 0 pins over a
limit and 8 within 10%. Hold then read -0.044 ns on the B2 accumulators' scan paths at fast,
against +0.053 ns before. The clock arrival at the launching flops had moved 0.14 ns earlier,
and the extracted capacitance of the trunk nets ahead of them fell by up to half (0.169 to 0.084 pF
at ``clock_trunk_crossing_0``), although the stage had kept their wires. A first try that resized
flops, and so routed their clock nets again, read the same. The detailed router had routed the
trunk nets near the changed nets again on its own: ``clock_trunk_crossing_0_clock`` went from 26
wire points with one Metal5 segment to 36 points on Metal2 to Metal4, and its SPEF capacitance
from 0.108 to 0.049 pF. Holding the trunk would take its wires out of the router's reach (as
special wires in a session of their own), which the stage does not yet do. This does not touch the
databases of this record, where the stage changed nothing, but the stage is not fit for changes on
a routed block until the trunk is held.

Setup slack
-----------

The worst setup path is now an SRAM read, from ``A_DOUT[2]`` of slice 3 through three
sg13g2_buf_4 to its capture register, at +0.562 ns. The first of the three is new, and comes from
the capacitance limit of 64 fF at the macro output with the wires 1.5 times as heavy. Its
0.18 ns is most of the 0.2 ns lost against ``third_route_eco`` (+0.761 ns).

=====================================  ===================  =======================
figure                                 ``third_route_eco``  ``fourth_route`` (trial)
=====================================  ===================  =======================
placed cells (``count_cells.tcl``)     41,079 (third        34,259
                                       placement)
tie cells                              10,030               1,937
pins over slew or capacitance, slow    1 / 3                0 / 0
pins within 10% of a limit, routed     91 (third route)     0
setup WNS, routed, own extraction      +0.761               +0.562
hold WNS, routed, own extraction       +0.050               +0.056
ECO stage: cells changed, nets         243, every net       0, 0
routed again
=====================================  ===================  =======================

Closure run
-----------

``make signoff`` ran from an empty build folder on commit ``72e81ca``, with ``SIGNOFF_ARGS=--record``
in the environment, on 8 cores. Synthesis to the GDS and the views took 47 minutes, the sign-off
of the block 30, of which DRC, the longest check, ran 1,773 s. The router's database was bit for bit the trial's (md5 ``f8a01c73``), and the
ECO stage again changed nothing.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS ipoh_txf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that records, and ``runs/signoff.csv`` holds its
figures. The trial's whole run from the same database, without ``--record``, had passed every
check but the record, whose cell area, excepted endpoints and setup slack had moved from those of
``third_route_eco``.

The project's own checks ran after it on the same database:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 9849 flops, 872 shift cycles
   XCHECK PASS
   clock tx_clk slow: 9247 sinks (6 macro), insertion worst 2.243 mean 2.081 ns, skew 0.458 ns, limits 2.70 and 0.60 ns, spef: pass
   clock tx_clk fast: 9247 sinks (6 macro), insertion worst 1.088 mean 1.006 ns, skew 0.239 ns, limits 2.70 and 0.60 ns, spef: pass
   TM2 PASS

The target itself failed. The sky130 reference's sign-off and the kit comparison found no sky130
netlist, because ``make signoff`` and ``make compare-kits`` did not depend on the sky130
synthesis, which every earlier run had found already built:

.. code-block:: text

   SIGNOFF FAIL ipoh_txf_sky130 (not signed off): 5 passed; failed: gatesim, size; open: ...
   sky130: missing build/orfs/results/sky130hd/ipoh_txf_sky130/base/1_2_yosys.v

Both targets now depend on it. The sky130 synthesis (``make synth-sky130`` at commit ``72e81ca``,
whose sky130 inputs are those of the freeze), the reference's sign-off with ``--record`` and the kit
comparison (``tests/compare_kits/run.sh``, the closure run's ``6_final.v`` against that sky130
netlist, three frames of the sustained workload) were then run on their own, as recorded below.

.. code-block:: text

   SIGNOFF OPEN ipoh_txf_sky130 (not signed off): 6 passed; open: gatesim, equiv, rtl, ...
   38880 line words in 3 frames are equal
   COMPARE PASS

The sky130 reference is open only on its pending rows, since it is kept to synthesis, and its
figures were recorded again. The view checks ran on the closure run's views. The LEF check passed
(913 pins, no TopMetal2 shape). The timing-model check failed at both corners, as on the views of
``third_route_eco``, because the models carry no OCV derate:

.. code-block:: text

   FAIL spe_in.setup: 385 ports, 385 compared with the flat run, group worst apart by +208.0 ps, ...
   FAIL ohp_out.setup: 34 ports, 34 compared with the flat run, group worst apart by +61.6 ps, ...
   ABSTRACT FAIL (10)
   ABSTRACT FAIL (4)

=====================================  ===================  ==================
sign-off figure                        ``third_route_eco``  ``closure``
=====================================  ===================  ==================
verdict                                OPEN (electrical)    PASS
slew / capacitance pins over, slow     1 / 3                0 / 0
setup WNS, slow                        +0.761 ns            +0.562 ns
hold WNS, fast                         +0.050 ns            +0.046 ns
tx_clk insertion / skew, slow          2.261 / 0.456 ns     2.243 / 0.458 ns
tx_clk insertion / skew, fast          1.110 / 0.232 ns     1.088 / 0.239 ns
IR drop, VDD / VSS                     0.081% / 0.065%      0.074% / 0.062%
power (typical, workload)              50.5 mW              51.3 mW
placed cells at sign-off               46,957               39,723
standard cell area                     1,021,543 um2        987,015 um2
utilization                            54.7%                54.0%
wire length                            5.20 m               5.16 m
DRC markers, LVS                       0, clean             0, clean
=====================================  ===================  ==================

Not checked here: metal density and fill, the macros' insides (black boxes in DRC and LVS),
dynamic drop and electromigration. The hold of +0.046 ns and the setup of +0.562 ns are below
those of ``third_route_eco``, so the block's slack was not kept as it was. The setup loss is the
SRAM read path's new output buffer. The hold loss of 4 ps was not traced.

Second whole run
----------------

A second ``make signoff`` ran from an empty build folder on commit ``b067241``, without
``--record``, with the sky130 dependency of ``c43a1a6`` and the committed views under
``[[rebuilt]]``. Every stage gave the closure run's databases again, and the record check compared
its figures with those that the closure run wrote.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ipoh_txf: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN ipoh_txf_sky130 (not signed off): 7 passed; open: gatesim, equiv, rtl, ...
   SCAN SHIFT PASS: 16 chains, 9849 flops, 872 shift cycles
   XCHECK PASS
   clock tx_clk slow: 9247 sinks (6 macro), insertion worst 2.243 mean 2.081 ns, skew 0.458 ns, limits 2.70 and 0.60 ns, spef: pass
   clock tx_clk fast: 9247 sinks (6 macro), insertion worst 1.088 mean 1.006 ns, skew 0.239 ns, limits 2.70 and 0.60 ns, spef: pass
   TM2 PASS
   38880 line words in 3 frames are equal
   COMPARE PASS
   LEF PASS
   ABSTRACT FAIL (10)
   ABSTRACT FAIL (4)

The target failed only on the timing-model check, whose cause is given above. Synthesis to the
views took 47 minutes, the block's sign-off 31, and the sky130 reference's sign-off with the own checks 15.
