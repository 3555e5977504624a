Release 1.1: spare cells by ECO
===============================

Release 1.1 adds 55 clusters of spare cells to release 1.0's routed database (``eco/``, ``make spares``).
Nothing of 1.0 moves, and the only new wires are the spares' tie nets.
The run ``release_1_1`` is one ``make signoff`` from an empty build folder on commit ``b38e628``, with ``SIGNOFF_ARGS=--record``: it rebuilt release 1.0, the ECO on its database and both releases' views, and ran the command on both configurations and the project's own checks on each database.

.. code-block:: text

   SIGNOFF PASS ipoh_txf: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF OPEN ipoh_txf_sky130 (not signed off): 5 passed; open: gatesim, equiv, ... (its pending rows)
   SIGNOFF PASS ipoh_txf_1_1: 30 passed; not applicable: lock, levels, faults, record

``lock`` was not applicable in the release checkout, which has no lock to compare with; it passes in the project's own checkout.
``signoff run signoff/ipoh_txf_1_1.toml --release`` on that build then ended ``SIGNOFF PASS ipoh_txf_1_1: 31 passed``, the record check (21 of 21) among them; its DRC did not run the kit's extra rules at this size, which the whole run had run with no marker.
Release 1.0 was rebuilt exactly: its routed database is byte-identical to that of run ``release``, and every sign-off figure is the same.
The own checks passed on both databases. On 1.1:

.. code-block:: text

   report: 9849 flops, 1 lockup latches; netlist: 9849 scan flops, 1 lockup latches, 0 flops without scan, 110 spare flops on no chain
   SCAN SHIFT PASS: 16 chains, 9849 flops, 872 shift cycles
   XCHECK PASS
   clock tx_clk slow: 9247 sinks (6 macro), insertion worst 2.247 mean 2.095 ns, skew 0.515 ns, limits 2.70 and 0.60 ns, spef: pass
   clock tx_clk fast: 9247 sinks (6 macro), insertion worst 1.115 mean 1.015 ns, skew 0.281 ns, limits 2.70 and 0.60 ns, spef: pass
   TM2 PASS
   38880 line words in 3 frames are equal
   COMPARE PASS
   LEF PASS
   ABSTRACT PASS (slow, every port group within 9.6 ps of the flat sign-off)
   ABSTRACT PASS (fast, every port group within 6.3 ps)
   COMPARE LEF PASS: size, pins, pin layers, pin shapes and obstructions identical
   spare flops without an open leaf within 100.0 um or a spare leaf buffer: 0

Why the router moved the clock trunk
------------------------------------

The ECO stage of 1.0, tried on the third route's router database, routed 126 changed nets again and read hold at -0.044 ns, because clock trunk nets beside them had new wires (``runs/fourth_route.rst``).
We compared that stage's database with the one it started from, net by net, for the nets whose pins had not changed:

=====================================  =========  ==========
nets with unchanged pins               nets       new wires
=====================================  =========  ==========
clock nets with a non-default rule     66         66
other clock nets                       1,889      10
signal nets                            44,946     137
=====================================  =========  ==========

Every net with a non-default rule had new wires, wherever it ran, and other nets only where they lay beside changed ones.
To tell the two apart we ran ``detailed_route`` alone on release 1.0's routed database, with nothing changed but the fillers taken out: it routed all 68 nets with a non-default rule again (the 64 trunk nets and the ``ohp_clk`` root), 4 signal nets beside them, and no other net.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76.
   ...
   [INFO DRT-0199]   Number of violations = 0.

   nets with a non-default rule   68 of 68 with new wires
   other clock nets                0 of 1,898
   signal nets                     4 of 38,205

So the detailed router does not keep the wires of a net with a non-default rule, and its repair then moves neighbours where the new wires clash, as it does beside any new net.
Neither a fixed wire type nor ``dont_touch`` stops it.
The ECO therefore routes in a session of its own, read from 1.0's DEF with the spares placed, in which every net of 1.0 is a special net whose wires are fixed rectangles and vias of the same geometry (``eco/hold_nets.py``).
The router has only the tie nets to route, and their wires are spliced into the DEF of the placed spares (``eco/splice_ties.py``), from which the 1.1 database is read.
A DEF round trip of 1.0's database alone gave no frozen change and no net rerouted, so the splice itself moves nothing.

Placing the spares where the tie nets can reach them
----------------------------------------------------

With every wire of 1.0 held, a tie net can only reach a pin that no held wire covers.

======================================================  =========================  =========================
placement of the spares                                 violations after the       outcome
                                                        first and second passes
======================================================  =========================  =========================
any run of fillers near the site                        690, 595                   476 shorts and 119
                                                                                   spacing, all Metal2, at
                                                                                   pins under held wires;
                                                                                   stopped
runs under two free Metal3 tracks, each pin clear of    127, 42                    access points under held
Metal2 wires for a via's width                                                     wires; stopped
runs under two free Metal3 tracks, each pin wholly      115, 7, 1, then 0          routed, no antenna
clear of Metal2 wires and via pads (0.4 um margin)      (candidate b38e628)        violation
======================================================  =========================  =========================

``eco/free_runs.py`` lists the runs of fillers under two free Metal3 tracks and the Metal2 crossings of each row from 1.0's DEF. ``eco/spares.tcl`` puts each segment (one to three spares and a tie cell) at the site-grid position nearest its cluster's site where all its pins miss those crossings.
The dense B2 area left one cluster (``spare_05``) with two segments 150 and 180 um from its site, and one flop 120 um from its site. Every other segment is within 90 um.

Spare flops and the timer
-------------------------

In the first trial build the spare flops' clock pins were left unconnected, since the tie loop took only signal pins, and sign-off's structure check failed them as undriven.
Tied low, they still failed the constrained check: the timer lists a register whose clock pin has no clock as unclocked, tied or not, and case analysis on the pin does not change that.
``constraints/spares.sdc``, which only the 1.1 configuration reads, declares a clock at the 110 spare flop clock pins with ``tx_clk``'s period and uncertainties, with its reason, and ``[[timing.clock]]`` holds it to those.
With it the constrained, clocks, exceptions and sdc checks pass.

Frozen figures
--------------

The sign-off's frozen check compares the 1.1 database with 1.0's routed database:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass placement: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: clock_tree: frozen.except allows 110 changes
           note: logic: frozen.except allows 110 changes
   figures: cells_added=1140 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=405

The 1,140 added cells are the 790 spares and 405 tie cells less the 55 diodes, which the check does not count. The 405 rerouted nets are the tie nets, one for each tie cell, and no other. The 1,558 fillers that gave way and the 1,110 that filled the gaps again are not counted as removed or added. The 110 changes that ``except`` allows are the spare flops, new registers with a clock of their own.
Equivalence, the RTL comparison and the structure check passed with no entry for the spares.

Release 1.0 against 1.1
-----------------------

Every figure from the sign-off of both releases in the same run:

=========================================  =================  =================  ==========
figure                                     1.0                1.1                change
=========================================  =================  =================  ==========
setup slack, func, slow (ns)               +0.55031           +0.54990           -0.4 ps
setup slack, shift, slow (ns)              +2.86885           +2.86879           -0.1 ps
hold slack, func, fast (ns)                +0.07528           +0.07528           0
hold slack, shift, fast (ns)               +0.07530           +0.07530           0
clock skew at the port registers (ns)      0.35491            0.35492            0
``tx_clk`` insertion worst / mean, slow    2.247 / 2.095      2.247 / 2.095      0
``tx_clk`` skew, slow / fast (ns)          0.515 / 0.281      0.515 / 0.281      0
IR drop VDD / VSS (%)                      0.0755 / 0.0629    0.0753 / 0.0629    -0.002 mV
power, typical, workload (mW)              51.4067            51.4092            +2.5 uW
wire length (um)                           5,153,328          5,157,663          +4,335
wire capacitance, slow (pF)                989.39             990.22             +0.84
cell area without the macros (um2)         986,565            1,003,684          +17,119
cells at sign-off                          39,715             40,910             +1,195
DRC markers, LVS                           0, clean           0, clean
bench: Gb/s, cycles a frame, latency       39.813, 12,960, 2  39.813, 12,960, 2
=========================================  =================  =================  ==========

No sign-off figure moved by more than 10 ps. The worst setup path at slow is the same in both, the read of SRAM slice 3 into ``u_template_mem.g_slice[3].capture_q[0]``, and its 0.4 ps was not traced further. The 1,195 more cells at sign-off are the 790 spares and 405 tie cells.

The timing models moved more at two ports. Comparing every table of the 1.0 and 1.1 Liberty files pin by pin, 13 ports moved by more than 1 ps at slow and two by more than 10 ps: the setup and hold constraints of ``spe_data[60]`` (10.4 ps) and ``spe_data[192]`` (10.2 ps). At fast none moved by more than 3.0 ps. Both inputs are driven inside the block by an sg13g2_buf_1 at the west edge (``input10455`` and ``input10217``) whose net crosses its strip to the SPE register, past a strip cluster (``spare_32`` and ``spare_38``). On the flow's extraction the tie nets beside them add 1.3 fF to nets of 25 and 36 fF, and the buffer's delay rises by 4.8 and 4.7 ps at slow:

.. code-block:: text

   1.0   1  0.0249  0.1370  0.1844  2.6418 v input10455/X (sg13g2_buf_1)
   1.1   1  0.0262  0.1439  0.1892  2.6466 v input10455/X (sg13g2_buf_1)
   1.0   1  0.0363  0.1944  0.2224  2.6754 v input10217/X (sg13g2_buf_1)
   1.1   1  0.0376  0.2012  0.2271  2.6800 v input10217/X (sg13g2_buf_1)

The models of 1.1 still agree with 1.1's flat sign-off within 9.6 ps in every port group, and in a timing run of ours on the flow's extraction the two ports keep 0.81 ns of hold slack and 4.0 ns of setup slack. The placement rule keeps a spare's pins clear of other nets' wires, but not its tie wires clear of a neighbour's, so a later ECO that adds wires along the strips should expect such coupling on the weakly driven input nets.

CI (``.ci/run`` in a fresh clone with an empty home folder) passed with 14 steps, 0 failed, on commits ``ad4dd5c`` and ``4c9d32b``, the LEF comparison's self-test among them.

Not run or not checked
----------------------

- The spares are not simulated in a change. Whether a 30-gate change fits a given set of clusters is left to the change (1.2) and its own checks.
- The Liberty area of the models differs between 1.0 and 1.1 by the cells' Liberty areas of the spares and of the fillers that gave way. The LEF pins of 1.1 list ``VDD`` and ``VSS`` first, since the 1.1 database is read from DEF, and ``make compare-lef`` compares pins by name.
